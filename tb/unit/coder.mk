CODER_BUILD := build/coder
CODER_SOURCES := rtl/coder_tables_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
	rtl/arith_coder.sv rtl/code_pack.sv rtl/out_fifo.sv \
	tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	tb/unit/coder_tb.sv
CODER_BENCH := $(CODER_BUILD)/obj/Vcoder_tb

# ready 0 is always high, 1 random and 2 single-cycle pulses, and gaps 1 leaves random holes in the decision queue.
# outstanding 1 sends three tiles at the cap, the model's tile whose flush writes the longest outstanding run
# that 63 words allow, and four more at the cap.
CODER_RUNS := ready=0+gaps=0+seed=1 ready=0+gaps=1+seed=2 ready=1+gaps=0+seed=3 \
	ready=1+gaps=1+seed=4 ready=2+gaps=0+seed=5 ready=2+gaps=1+seed=6 \
	ready=0+gaps=1+seed=7+rounds=3 ready=0+gaps=0+seed=8+synthetic=128 \
	ready=1+gaps=1+seed=9+synthetic=128 ready=2+gaps=1+seed=10+synthetic=64 \
	ready=1+gaps=1+seed=11+reset=300 ready=0+gaps=0+seed=12+zero_reset=1 \
	ready=0+gaps=0+seed=13+outstanding=1

CODER_GENERATED := $(CODER_BUILD)/cases
CODER_OUTSTANDING := $(CODER_GENERATED)/outstanding_p00.dec

$(CODER_OUTSTANDING): $(wildcard model/*.py)
	mkdir -p $(@D)
	cd model && python3 gen_outstanding.py $(abspath $(@D))

# one run in the simulator or in Verilator: $(call coder_run,PLUSARGS,LOG)
coder_run = $(call sim_run,coder_tb,$(CODER_SOURCES),$(1),,,$(2))
coder_run_verilator = $(CODER_BENCH) $(1) > $(2) 2>&1
coder_errors = $(SIM_ERROR_LINES)
coder_errors_verilator = -e '%Error'

# every run: $(call coder_runs,SUFFIX,LOG_FOLDER), SUFFIX empty or _verilator
define coder_runs
	@mkdir -p $(2)
	@pass=0; fail=0; \
	for run in $(CODER_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g; s/^/+/'); \
	  log=$(2)/$$run.log; \
	  $(call coder_run$(1),+cases=$(CURDIR)/tests/cases +generated=$(CURDIR)/$(CODER_GENERATED) $$args,$$log); \
	  status=$$?; \
	  grep '^coder_tb' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^coder_tb: PASS' $$log && ! grep -q $(coder_errors$(1)) $$log; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); grep -e '^error' $(coder_errors$(1)) $$log | head -5; fi; \
	done; \
	echo "unit-coder: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

.PHONY: unit-coder unit-coder-verilator
unit-coder: $(CODER_OUTSTANDING)
	$(call coder_runs,,$(CODER_BUILD))

unit-coder-verilator: $(CODER_BENCH) $(CODER_OUTSTANDING)
	$(call coder_runs,_verilator,$(CODER_BUILD)/verilator)

$(CODER_BENCH): $(CODER_SOURCES) tb/unit/coder.mk
	@mkdir -p $(CODER_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module coder_tb -Mdir $(CODER_BUILD)/obj -o Vcoder_tb \
	  $(CODER_SOURCES) > $(CODER_BUILD)/verilate.log 2>&1 || (tail -30 $(CODER_BUILD)/verilate.log; false)
	@touch $@
