SYNTH_NETLIST ?= build/synth/sepiolite_enc.v
KIT_DIR ?= build/kit
SDC_FUNC ?= constraints/func_f100.sdc
SDC_SHIFT ?= constraints/shift_f100.sdc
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
VIEW_MODES := func shift
# constraint views of the 100 MHz grade; the 80 MHz grade's stand in VIEW_DIR
VIEW_F100_DIR := $(VIEW_DIR)/f100
FINAL_NETLIST := $(BACKEND_DIR)/6_final.v
SCAN_DIR := $(BACKEND_DIR)/scan
# the netlist that the scan shift simulation reads; the placed one serves before routing
SCAN_NETLIST ?= $(FINAL_NETLIST)

.PHONY: cts route finish gds views check-views check-views-faults scan-shift port-paths-final integration-tables check-floorplan-routed scan-enable-timing

cts: $(BACKEND_DIR)/4_cts.odb
route: $(BACKEND_DIR)/5_route.odb
finish: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.png
gds: $(BACKEND_DIR)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sepiolite_enc_$(corner).lib $(VIEW_DIR)/sepiolite_enc_shift_$(corner).lib $(VIEW_DIR)/sepiolite_enc_$(corner).spef) \
  $(VIEW_DIR)/sepiolite_enc.lef $(VIEW_DIR)/sepiolite_enc.v \
  $(foreach folder,$(VIEW_DIR) $(VIEW_F100_DIR),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(folder)/$(mode)_$(corner).sdc)))
scan-shift: $(SCAN_DIR)/result.txt

# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	mkdir -p $(BACKEND_DIR)
	/usr/bin/time -f "wall %e s, peak %M kB" $(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	tail -n 1 $(2)
endef

$(BACKEND_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/4_cts.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call pnr_stage,flow/4_cts.tcl,$(BACKEND_DIR)/4_cts.log)

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/4_cts.odb flow/5_route.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call pnr_stage,flow/5_route.tcl,$(BACKEND_DIR)/5_route.log)

$(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.def $(FINAL_NETLIST) &: $(BACKEND_DIR)/5_route.odb flow/6_finish.tcl flow/settings.tcl
	$(call pnr_stage,flow/6_finish.tcl,$(BACKEND_DIR)/6_finish.log)

$(BACKEND_DIR)/6_final.png: $(BACKEND_DIR)/6_final.def flow/6_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/6_picture.tcl > $(BACKEND_DIR)/6_picture.log 2>&1 || { tail -n 20 $(BACKEND_DIR)/6_picture.log; exit 1; }

# spare groups over decap, logic and macros
$(BACKEND_DIR)/6_final.spares.png: $(BACKEND_DIR)/6_final.def scripts/spare_picture.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(BACKEND_DIR)/6_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --out $@

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BACKEND_DIR)/6_final.def --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(BACKEND_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(BACKEND_DIR)/6_gds.log; exit 1; }
	tail -n 3 $(BACKEND_DIR)/6_gds.log

# the floorplan and scan check on the routed layout, after every stage that
# may move or repair cells
check-floorplan-routed: $(BACKEND_DIR)/6_final.def
	python3 scripts/check_floorplan.py --def $(BACKEND_DIR)/6_final.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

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

$(VIEW_DIR)/shift_views.sdc: $(SDC_SHIFT)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $(SDC_SHIFT) > $@

$(VIEW_DIR)/sepiolite_enc_%.lib: $(BACKEND_DIR)/6_final.odb $(VIEW_DIR)/func_views.sdc flow/7_views.tcl scripts/liberty_anchor.py
	CORNER=$* MODE=func RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(rcx_$*).calibre \
	  $(PNR) flow/7_views.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/$*.log; exit 1; }
	$(PYTHON_EXE) scripts/liberty_anchor.py $(VIEW_DIR)/sepiolite_enc_$*.model.lib $(VIEW_DIR)/$*.anchors $@

# Shift mode's arcs, scan ports and scan_en among them, in views of their own.
# Both grades' shift constraints differ only in the bound on the crossings
# inside the block, which no arc of the model holds, so one view a corner
# serves both grades.
$(VIEW_DIR)/sepiolite_enc_shift_%.lib: $(VIEW_DIR)/sepiolite_enc_%.spef $(VIEW_DIR)/shift_views.sdc flow/7_views.tcl scripts/liberty_anchor.py
	CORNER=$* MODE=shift \
	  $(PNR) flow/7_views.tcl > $(VIEW_DIR)/shift_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/shift_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/liberty_anchor.py $(VIEW_DIR)/sepiolite_enc_shift_$*.model.lib $(VIEW_DIR)/shift_$*.anchors $@

$(VIEW_DIR)/sepiolite_enc.lef: $(VIEW_DIR)/sepiolite_enc_typical.lib
	test -s $@

$(VIEW_DIR)/sepiolite_enc_%.spef: $(VIEW_DIR)/sepiolite_enc_%.lib
	test -s $@

$(VIEW_DIR)/sepiolite_enc.v: $(FINAL_NETLIST)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Each mode's constraints at each corner and speed grade, written from the
# routed block with the port budgets resolved to delays from the clock edge.
# The budgets count from the tree's mean arrival, which differs by corner.
# $(call sdc_views,FOLDER,MODE,SOURCE)
define sdc_views
$(1)/$(2)_%.sdc: $(VIEW_DIR)/sepiolite_enc_%.spef $(3) flow/7_sdc.tcl
	mkdir -p $(1)
	CORNER=$$* MODE=$(2) SOURCE_SDC=$(3) SDC_VIEW_DIR=$(1) $$(PNR) flow/7_sdc.tcl > $(1)/$(2)_$$*.log 2>&1 || { tail -n 30 $(1)/$(2)_$$*.log; exit 1; }
endef

$(eval $(call sdc_views,$(VIEW_DIR),func,constraints/func.sdc))
$(eval $(call sdc_views,$(VIEW_DIR),shift,constraints/shift.sdc))
$(eval $(call sdc_views,$(VIEW_F100_DIR),func,constraints/func_f100.sdc))
$(eval $(call sdc_views,$(VIEW_F100_DIR),shift,constraints/shift_f100.sdc))

# pin and port tables of the integration notes, from the routed DEF and the
# slow and fast Liberty views
integration-tables: $(BACKEND_DIR)/6_final.def $(VIEW_DIR)/sepiolite_enc_slow.lib $(VIEW_DIR)/sepiolite_enc_fast.lib
	$(PYTHON_EXE) scripts/integration_tables.py --def $(BACKEND_DIR)/6_final.def \
	  --views $(VIEW_DIR)/sepiolite_enc_slow.lib $(VIEW_DIR)/sepiolite_enc_fast.lib --kit-libs $(LIB_SLOW) $(LIB_FAST) \
	  --corners ss_100C_1v60 ff_n40C_1v95 --doc doc/integration.rst

# The views read back as a parent design reads them. CHECKED_VIEWS and
# CHECKED_GDS may name other copies, such as a damaged one.
CHECKED_VIEWS ?= $(VIEW_DIR)
CHECKED_GDS ?= $(BACKEND_DIR)/6_final.gds
VIEW_CHECK_DIR ?= $(BACKEND_DIR)/check_views
VIEW_FAULT_DIR := $(BACKEND_DIR)/view_faults

# Each speed grade is checked with its own constraint views, source
# constraints and limits, and both grades run before the target fails.
# $(call check_grade,SDC_VIEWS,FUNC_SDC,SHIFT_SDC,LIMITS,OUT)
check_grade = $(PYTHON_EXE) scripts/check_views.py --views $(CHECKED_VIEWS) --sdc-views $(1) --gds $(CHECKED_GDS) \
  --def $(BACKEND_DIR)/6_final.def --settings flow/settings.tcl --limits $(4) \
  --sdc func $(2) --sdc shift $(3) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lefs $(MACRO_LEFS) \
  --cell-libs $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) --macro-libs $(MACRO_LIBS) \
  --timer '$(PNR)' --out $(5)

check-views: views $(BACKEND_DIR)/6_final.gds
	@failed=""; \
	echo "80 MHz grade"; \
	$(call check_grade,$(CHECKED_VIEWS),constraints/func.sdc,constraints/shift.sdc,signoff/sepiolite_enc.limits.toml,$(VIEW_CHECK_DIR)) \
	  || failed="$$failed 80"; \
	echo "100 MHz grade"; \
	$(call check_grade,$(CHECKED_VIEWS)/f100,constraints/func_f100.sdc,constraints/shift_f100.sdc,signoff/sepiolite_enc_f100.limits.toml,$(VIEW_CHECK_DIR)/f100) \
	  || failed="$$failed 100"; \
	if [ -n "$$failed" ]; then echo "view check failed at$$failed MHz"; exit 1; fi; \
	echo "view check passed at 80 and 100 MHz"

# each damaged copy of the views must fail its check
check-views-faults: views $(BACKEND_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/damage_views.py --views $(VIEW_DIR) --out $(VIEW_FAULT_DIR) \
	  --check '$(MAKE) --no-print-directory check-views CHECKED_VIEWS={views} VIEW_CHECK_DIR={out}'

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

# worst path of every endpoint below SLACK_MAX, sorted by unit and cause:
# setup at the slow corner and hold at the fast one, against the SDC of TABLE_SDC
TABLE_SDC ?= $(SDC_FUNC)
SLACK_MAX ?= 0
TABLE_DIR := $(BACKEND_DIR)/endpoints

endpoint-table: $(BACKEND_DIR)/6_final.odb scripts/endpoint_paths.tcl scripts/endpoint_table.py
	mkdir -p $(TABLE_DIR)
	DB=$(BACKEND_DIR)/6_final.odb SDC=$(TABLE_SDC) CELL_LIB=$(LIB_SLOW) RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	  CHECK=max SLACK_MAX=$(SLACK_MAX) REPORT=$(TABLE_DIR)/setup.json $(PNR) scripts/endpoint_paths.tcl > $(TABLE_DIR)/setup.log 2>&1 \
	  || { tail -n 30 $(TABLE_DIR)/setup.log; exit 1; }
	DB=$(BACKEND_DIR)/6_final.odb SDC=$(TABLE_SDC) CELL_LIB=$(LIB_FAST) RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre \
	  CHECK=min SLACK_MAX=$(SLACK_MAX) REPORT=$(TABLE_DIR)/hold.json $(PNR) scripts/endpoint_paths.tcl > $(TABLE_DIR)/hold.log 2>&1 \
	  || { tail -n 30 $(TABLE_DIR)/hold.log; exit 1; }
	$(PYTHON_EXE) scripts/endpoint_table.py $(TABLE_DIR)/setup.json > $(TABLE_DIR)/setup.txt
	$(PYTHON_EXE) scripts/endpoint_table.py $(TABLE_DIR)/hold.json > $(TABLE_DIR)/hold.txt
	cat $(TABLE_DIR)/setup.txt $(TABLE_DIR)/hold.txt

# insertion delay, skew and depth of the trees, and the port registers'
# clock arrivals against the mean, at the slow and the fast corner
clock-report: $(BACKEND_DIR)/6_final.odb scripts/clock_report.tcl
	mkdir -p $(TABLE_DIR)
	DB=$(BACKEND_DIR)/6_final.odb SDC=$(TABLE_SDC) CELL_LIB=$(LIB_SLOW) RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	  CORNER=ss_100C_1v60 REPORT=$(TABLE_DIR)/clock_slow.txt $(PNR) scripts/clock_report.tcl > $(TABLE_DIR)/clock_slow.log 2>&1 \
	  || { tail -n 30 $(TABLE_DIR)/clock_slow.log; exit 1; }
	DB=$(BACKEND_DIR)/6_final.odb SDC=$(TABLE_SDC) CELL_LIB=$(LIB_FAST) RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre \
	  CORNER=ff_n40C_1v95 REPORT=$(TABLE_DIR)/clock_fast.txt $(PNR) scripts/clock_report.tcl > $(TABLE_DIR)/clock_fast.log 2>&1 \
	  || { tail -n 30 $(TABLE_DIR)/clock_fast.log; exit 1; }
	head -n 12 $(TABLE_DIR)/clock_slow.txt
	head -n 12 $(TABLE_DIR)/clock_fast.txt

# scan_en in shift at each corner and grade on the routed block: worst setup
# and hold from the port, the slowest edge on its tree, and the worst paths
SCAN_ENABLE_DIR := $(BACKEND_DIR)/scan_enable
scan-enable-timing: views scripts/scan_enable_timing.tcl
	rm -rf $(SCAN_ENABLE_DIR)
	mkdir -p $(SCAN_ENABLE_DIR)
	@for grade in 80:constraints/shift.sdc 100:constraints/shift_f100.sdc; do \
	  for corner in slow typical fast; do \
	    name=$${grade%%:*}_$$corner; \
	    DB=$(BACKEND_DIR)/6_final.odb SDC=$${grade#*:} SPEF=$(VIEW_DIR)/sepiolite_enc_$$corner.spef \
	      CELL_LIB=$$(eval echo \$$LIB_$$(echo $$corner | tr a-z A-Z)) REPORT=$(SCAN_ENABLE_DIR)/$$name.txt \
	      $(PNR) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/$$name.log 2>&1 \
	      || { tail -n 20 $(SCAN_ENABLE_DIR)/$$name.log; exit 1; }; \
	    tail -n 1 $(SCAN_ENABLE_DIR)/$$name.txt | grep -qx end || { echo "no report for $$name"; exit 1; }; \
	    if grep -q " none$$" $(SCAN_ENABLE_DIR)/$$name.txt; then echo "no timed path from scan_en at $$name"; exit 1; fi; \
	    awk -v name=$$name '$$1 == "scan_en" {printf "%-12s %-5s %+9.4f ns  %s (%s)\n", name, ($$2 == "max" ? "setup" : "hold"), $$3, $$4, $$5} \
	      $$1 == "slew" {printf "%-12s slew  %9.4f ns  %s, %d tree loads\n", name, $$2, $$3, $$4}' $(SCAN_ENABLE_DIR)/$$name.txt; \
	  done; \
	done | tee $(SCAN_ENABLE_DIR)/summary.txt
