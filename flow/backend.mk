SYNTH_NETLIST ?= build/synth/sepiolite_enc.v
KIT_DIR ?= build/kit
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
THREADS ?= 4
PNR ?= openroad -no_init -exit -threads $(THREADS)
LAYOUT_VIEWER ?= openroad -no_init -exit
PYTHON_EXE ?= python3

LAYOUT_DIR ?= build/layout
BACKEND_DIR ?= build/backend
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
RCX_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_SLOW_RULES ?= $(RCX_DIR)/rules.openrcx.sky130A.max.calibre

export LAYOUT_DIR BACKEND_DIR SDC_FUNC SDC_SHIFT
export TECH_LEF ?= $(KIT_DIR)/sky130_fd_sc_hd.tlef
export CELL_LEF ?= $(KIT_DIR)/sky130_fd_sc_hd_merged.lef
export RC_SETTINGS ?= $(PLATFORM_DIR)/setRC.tcl
export MACRO_LEFS ?= $(wildcard $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_*.lef)
export MACRO_LIBS ?= $(wildcard $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_*_TT_1p8V_25C.lib)
export LIB_SLOW ?= $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TYPICAL ?= $(KIT_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FAST ?= $(KIT_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

CELL_GDS ?= $(KIT_DIR)/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(wildcard $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_*.gds)
CELL_VERILOG_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

VIEW_DIR := $(BACKEND_DIR)/views
VIEW_CORNERS := slow typical fast
FINAL_NETLIST := $(BACKEND_DIR)/6_final.v
SCAN_DIR := $(BACKEND_DIR)/scan
# the netlist that the scan shift simulation reads; the placed one serves before routing
SCAN_NETLIST ?= $(FINAL_NETLIST)

.PHONY: cts route finish gds views scan-shift port-paths-final

cts: $(BACKEND_DIR)/4_cts.odb
route: $(BACKEND_DIR)/5_route.odb
finish: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.png
gds: $(BACKEND_DIR)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sepiolite_enc_$(corner).lib) $(VIEW_DIR)/sepiolite_enc.lef \
  $(VIEW_DIR)/sepiolite_enc.v $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc
scan-shift: $(SCAN_DIR)/result.txt

# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	mkdir -p $(BACKEND_DIR)
	/usr/bin/time -f "wall %e s, peak %M kB" $(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	tail -n 1 $(2)
endef

$(BACKEND_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/4_cts.tcl $(SDC_FUNC)
	$(call pnr_stage,flow/4_cts.tcl,$(BACKEND_DIR)/4_cts.log)

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/4_cts.odb flow/5_route.tcl $(SDC_FUNC)
	$(call pnr_stage,flow/5_route.tcl,$(BACKEND_DIR)/5_route.log)

$(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.def $(FINAL_NETLIST) &: $(BACKEND_DIR)/5_route.odb flow/6_finish.tcl
	$(call pnr_stage,flow/6_finish.tcl,$(BACKEND_DIR)/6_finish.log)

$(BACKEND_DIR)/6_final.png: $(BACKEND_DIR)/6_final.def flow/6_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/6_picture.tcl > $(BACKEND_DIR)/6_picture.log 2>&1 || { tail -n 20 $(BACKEND_DIR)/6_picture.log; exit 1; }

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BACKEND_DIR)/6_final.def --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(BACKEND_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(BACKEND_DIR)/6_gds.log; exit 1; }
	tail -n 3 $(BACKEND_DIR)/6_gds.log

# port paths of the finished block, extracted at the slow corner
port-paths-final: $(BACKEND_DIR)/6_final.odb scripts/port_paths.tcl
	DB=$(BACKEND_DIR)/6_final.odb RCX_RULES=$(RCX_SLOW_RULES) REPORT=$(BACKEND_DIR)/6_final.ports.rpt \
	  $(PNR) scripts/port_paths.tcl > $(BACKEND_DIR)/6_final.ports.log 2>&1 || { tail -n 30 $(BACKEND_DIR)/6_final.ports.log; exit 1; }
	cat $(BACKEND_DIR)/6_final.ports.rpt

# one session a corner, since a view made with several corners loaded
# takes the slow corner's delays into the fast one
rcx_slow := max
rcx_typical := nom
rcx_fast := min

$(VIEW_DIR)/func_views.sdc: $(SDC_FUNC)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(VIEW_DIR)/sepiolite_enc_%.lib: $(BACKEND_DIR)/6_final.odb $(VIEW_DIR)/func_views.sdc flow/7_views.tcl
	CORNER=$* RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(rcx_$*).calibre \
	  $(PNR) flow/7_views.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/sepiolite_enc.lef: $(VIEW_DIR)/sepiolite_enc_typical.lib
	test -s $@

$(VIEW_DIR)/sepiolite_enc.v: $(FINAL_NETLIST)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/func.sdc: $(SDC_FUNC)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/shift.sdc: $(SDC_SHIFT)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# scan shift simulation of the chains in the layout's netlist, against the
# lengths that the stitching step logged; SIM_GATES runs a file list on a top
# ({files}, {top}, {out}), and the tools' make include gives the team's simulator
SIM_GATES ?= iverilog -g2012 -o {out}/scan.vvp -s {top} -c {files} && vvp -n {out}/scan.vvp
SCAN_REPORT ?= $(LAYOUT_DIR)/3_place.log
SCAN_MODELS ?= tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v

$(SCAN_DIR)/result.txt: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_shift.py tb/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) --chains $(SCAN_REPORT) \
	  --cells $(CELL_VERILOG_DIR) --models $(SCAN_MODELS) --bench tb/scan/scan_shift_tb.sv \
	  --simulator '$(SIM_GATES)'
