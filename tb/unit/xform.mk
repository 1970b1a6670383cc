# unit bench of the pixel receiver, the transform and the pyramid builder

XFORM_BUILD  := build/xform
XFORM_LANES  := 2 3 4
XFORM_CASES  := tests/cases
XFORM_RTL    := rtl/pix_rx.sv rtl/xform_ctrl.sv rtl/row_lift.sv rtl/col_lift.sv rtl/lift_pipe.sv \
                rtl/pyr_build.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_1024x8.sv
XFORM_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
XFORM_BENCH  := tb/unit/xform_tb.sv

XFORM_FILES  := $(XFORM_MODELS) $(XFORM_RTL) $(XFORM_BENCH)

.PHONY: unit-xform unit-xform-verilator $(addprefix unit-xform-lanes,$(XFORM_LANES)) \
        $(addprefix unit-xform-verilator-lanes,$(XFORM_LANES))

unit-xform: $(addprefix unit-xform-lanes,$(XFORM_LANES))

unit-xform-verilator: $(addprefix unit-xform-verilator-lanes,$(XFORM_LANES))

$(XFORM_BUILD)/cases.txt: $(wildcard $(XFORM_CASES)/*.pix)
	mkdir -p $(@D)
	for f in $^; do basename $$f .pix; done > $@

$(XFORM_BUILD)/lanes%/Vxform_tb: $(XFORM_RTL) $(XFORM_MODELS) $(XFORM_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --x-assign unique --x-initial unique -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -GLANES=$* --top-module xform_tb -Mdir $(@D) -o Vxform_tb \
	  $(XFORM_FILES) > $(@D).build.log 2>&1 || (tail -40 $(@D).build.log; false)
	touch $@

# in the simulator from unknown registers, in Verilator from random ones
$(addprefix unit-xform-lanes,$(XFORM_LANES)): unit-xform-lanes%: $(XFORM_BUILD)/cases.txt
	$(call sim_run,xform_tb,$(XFORM_FILES),+cases=$(XFORM_BUILD)/cases.txt +dir=$(XFORM_CASES),LANES=$*,$*7,$(XFORM_BUILD)/lanes$*.log); \
	  status=$$?; grep -E -e 'LANES|PASS|FAIL|Error|Fatal' $(SIM_ERROR_LINES) $(XFORM_BUILD)/lanes$*.log | head -8; exit $$status

$(addprefix unit-xform-verilator-lanes,$(XFORM_LANES)): unit-xform-verilator-lanes%: $(XFORM_BUILD)/lanes%/Vxform_tb $(XFORM_BUILD)/cases.txt
	mkdir -p $(XFORM_BUILD)/verilator
	$< +verilator+rand+reset+2 +verilator+seed+$*7 +cases=$(XFORM_BUILD)/cases.txt +dir=$(XFORM_CASES) > $(XFORM_BUILD)/verilator/lanes$*.log 2>&1; \
	  status=$$?; grep -E 'LANES|PASS|FAIL|Error|Fatal' $(XFORM_BUILD)/verilator/lanes$*.log | head -8; exit $$status
