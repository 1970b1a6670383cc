# layout from floorplan to global placement; the Makefile gives these first
SYNTH_NETLIST ?= build/synth/sepiolite_enc.v
KIT_DIR ?= build/kit
SDC_FUNC ?= constraints/func_f100.sdc
KIT_TECH_LEF ?= $(KIT_DIR)/sky130_fd_sc_hd.tlef
KIT_CELL_LEF ?= $(KIT_DIR)/sky130_fd_sc_hd_merged.lef
KIT_LIB_SLOW ?= $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_MACRO_LEFS ?= $(wildcard $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_*.lef)
KIT_MACRO_LIBS ?= $(wildcard $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_*_TT_1p8V_25C.lib)
PNR ?= openroad -no_init -exit
LAYOUT_VIEWER ?= openroad -no_init -exit

LAYOUT_DIR ?= build/layout
RC_SETTINGS ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

export LAYOUT_DIR SYNTH_NETLIST SDC_FUNC RC_SETTINGS
export TECH_LEF = $(KIT_TECH_LEF)
export CELL_LEF = $(KIT_CELL_LEF)
export CELL_LIB = $(KIT_LIB_SLOW)
export MACRO_LEFS = $(KIT_MACRO_LEFS)
export MACRO_LIBS = $(KIT_MACRO_LIBS)

LAYOUT_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: floorplan place check-floorplan port-paths

floorplan: $(LAYOUT_DIR)/2_grid.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(SDC_FUNC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/guides.tcl
	mkdir -p $(LAYOUT_DIR)
	$(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }

$(LAYOUT_DIR)/2_grid.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/grid.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(PNR) flow/grid.tcl > $(LAYOUT_DIR)/2_grid.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/2_grid.log; exit 1; }

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(PNR) flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/3_place.log; exit 1; }

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/3_place.picture.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/3_place.picture.log; exit 1; }

check-floorplan: $(LAYOUT_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/3_place.def --settings flow/settings.tcl \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)

# slack and length of the port paths, and where the units at the ports stand
port-paths: $(LAYOUT_DIR)/3_place.odb scripts/port_paths.tcl
	DB=$(LAYOUT_DIR)/3_place.odb REPORT=$(LAYOUT_DIR)/3_place.ports.rpt \
	  $(PNR) scripts/port_paths.tcl > $(LAYOUT_DIR)/3_place.ports.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/3_place.ports.log; exit 1; }
	cat $(LAYOUT_DIR)/3_place.ports.rpt

# worst path of every endpoint below SLACK_MAX after placement, ideal clocks
PLACE_SLACK_MAX ?= 0
place-table: $(LAYOUT_DIR)/3_place.odb scripts/endpoint_paths.tcl scripts/endpoint_table.py
	DB=$(LAYOUT_DIR)/3_place.odb SDC=$(SDC_FUNC) CELL_LIB=$(KIT_LIB_SLOW) CHECK=max SLACK_MAX=$(PLACE_SLACK_MAX) \
	  REPORT=$(LAYOUT_DIR)/3_place.endpoints.json $(PNR) scripts/endpoint_paths.tcl > $(LAYOUT_DIR)/3_place.endpoints.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/3_place.endpoints.log; exit 1; }
	python3 scripts/endpoint_table.py $(LAYOUT_DIR)/3_place.endpoints.json > $(LAYOUT_DIR)/3_place.endpoints.txt
	cat $(LAYOUT_DIR)/3_place.endpoints.txt
