TOP := sepiolite_enc
BUILD := build
THREADS := 4

empty :=
space := $(empty) $(empty)
comma := ,

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# The layout is closed at 10 ns, the 100 MHz grade, and signed off at both grades.
SDC_FUNC := constraints/func_f100.sdc
SDC_SHIFT := constraints/shift_f100.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_F100 := signoff/$(TOP)_f100.toml

# run-time views of the kit
KIT_DIR := $(BUILD)/kit
KIT_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_TECH_LEF := $(KIT_DIR)/sky130_fd_sc_hd.tlef
KIT_CELL_LEF := $(KIT_DIR)/sky130_fd_sc_hd_merged.lef
KIT_CELL_GDS := $(KIT_DIR)/sky130_fd_sc_hd.gds
KIT_LIB_SLOW := $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_LIB_TYPICAL := $(KIT_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT_LIB_FAST := $(KIT_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro).lef)
KIT_MACRO_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
KIT_MACRO_GDS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro).gds)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# placed design from flow/layout.mk, which also gives the floorplan and scan check
PLACED_DEF ?= $(or $(LAYOUT_DIR),$(BUILD)/layout)/3_place.def
PLACED_NETLIST ?= $(BUILD)/eq/placed/$(TOP).v

EQ_BUDGET := 1800

# extra options of the whole sign-off run, for example --record
SIGNOFF_ARGS ?=

# sign-off checks that CI runs on every landing
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/eco.mk
-include flow/views_top.mk
-include $(sort $(wildcard tb/unit/*.mk))
-include tb/bench.mk

.PHONY: all kit synth counts equiv equiv-placed signoff-early signoff-early-f100 check-design ci final picture signoff signoff-base signoff-f100 \
  pin-compare pin-compare-fault own-checks clean

all: synth

kit: $(KIT_DIR)/macros.txt

$(KIT_DIR)/macros.txt: scripts/make_kit.py
	python3 scripts/make_kit.py $(KIT_DIR)

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt

counts: $(SYNTH_DIR)/counts.txt
	cat $<

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $< --expand u_xform_ctrl --expand u_set_engine > $@
	cat $@

equiv: $(SYNTH_NETLIST)
	$(call eq_check,$(BUILD)/eq/synth,$(SYNTH_NETLIST),,)

# the placed netlist has scan: compare it in functional mode, without the scan outputs
equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	python3 scripts/remove_ports.py $(PLACED_NETLIST) $(PLACED_NETLIST:.v=.functional.v) --top $(TOP) --port scan_out
	$(call eq_check,$(BUILD)/eq/place,$(PLACED_NETLIST:.v=.functional.v),--remove-port scan_out,"constants: {scan_en: 0}")

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

signoff-early-f100: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG_F100) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early-f100

# a bench run with several plusargs is written with commas between them in BENCH_RUNS
check-design:
	python3 scripts/check_design_json.py design.json --rtl $(RTL_FILES) \
	  --bench-files $(filter-out $(RTL_FILES),$(BENCH_FILES)) --bench-runs $(foreach run,$(BENCH_RUNS),'$(subst $(comma),$(space),$(run))')

ci: kit
	python3 model/check_model.py
	$(MAKE) unit-set-engine unit-coder unit-xform unit-reg-file xcheck bench-gating
	$(MAKE) check-design
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv-placed
	$(MAKE) signoff-early
	$(MAKE) signoff-early-f100
	$(MAKE) check-floorplan

final: finish gds views

# the README's layout picture, reduced from the finishing stage's picture,
# and the picture of the spare groups and decap
picture: doc/layout.png doc/spares.png

doc/layout.png: $(BACKEND_DIR)/6_final.png
	convert $< -resize 640x -colors 32 $@

doc/spares.png: $(BACKEND_DIR)/6_final.spares.png
	convert $< -resize 800x -colors 16 $@

# The whole sign-off of the block at both grades and of the rehearsal, a
# metal-only change on the same base, then the project's own checks of what
# the sign-off does not measure.
signoff: kit
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) picture
	$(MAKE) eco
	$(MAKE) -j $(SIGNOFF_LEVELS) --output-sync=target ECO_SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  signoff-base signoff-f100 eco-signoff-f100
	$(MAKE) own-checks

# A level's sign-off takes up to about 18 GB while its routing rules, LVS and
# DRC overlap. Four side by side ran out of the machine's 47 GB (run 76), so
# two levels run at a time, with more jobs each.
SIGNOFF_LEVELS ?= 2
SIGNOFF_JOBS ?= 7

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-full

signoff-f100:
	signoff run $(SIGNOFF_CONFIG_F100) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-f100

# release 2.0's pins, which the floorplan places and the grid checks, and the
# digest of a build of 2.0's own commit, whose outline and pins must be kept
PIN_TABLE := flow/pins_2_0.csv
BASE_DIGEST := runs/base_2_0.digest
PIN_FAULT_DIR := $(BUILD)/pin_fault
PIN_FAULT := clk

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/2_grid.odb: $(PIN_TABLE)

pin-compare: $(BACKEND_DIR)/6_final.def scripts/def_digest.py scripts/pin_table.py
	python3 scripts/def_digest.py $(BACKEND_DIR)/6_final.def --sections outline,pins \
	  --expect $(BASE_DIGEST) --pin-table $(PIN_TABLE)

# the comparison must name the one pin of a copy that is moved by one met2 track
pin-compare-fault: $(BACKEND_DIR)/6_final.def scripts/def_digest.py scripts/pin_table.py
	mkdir -p $(PIN_FAULT_DIR)
	perl -0777 -p -e '($$step) = /^TRACKS X \d+ DO \d+ STEP (\d+) LAYER met2 ;/m or die "no met2 tracks\n";' \
	  -e 's/(^    - \Q$(PIN_FAULT)\E \+ NET [^;]*? LAYER met2 [^;]*?\+ PLACED \( )(\d+)/$$1.($$2 + $$step)/me or die "no met2 pin $(PIN_FAULT)\n"' \
	  $(BACKEND_DIR)/6_final.def > $(PIN_FAULT_DIR)/one_pin_moved.def
	python3 scripts/def_digest.py $(PIN_FAULT_DIR)/one_pin_moved.def --sections outline,pins \
	  --expect $(BASE_DIGEST) --pin-table $(PIN_TABLE) > $(PIN_FAULT_DIR)/result.txt 2>&1; \
	status=$$?; cat $(PIN_FAULT_DIR)/result.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL digest: pins differ" $(PIN_FAULT_DIR)/result.txt \
	  && [ "$$(grep "^FAIL pin " $(PIN_FAULT_DIR)/result.txt)" = "FAIL pin $(PIN_FAULT) differs from $(PIN_TABLE)" ]; then \
	  echo "the comparison failed on pin $(PIN_FAULT) alone, as it must"; \
	else \
	  echo "the comparison did not fail on the moved pin $(PIN_FAULT) alone"; exit 1; \
	fi

# every own check runs, and the target fails if any of them failed
OWN_CHECKS := check-floorplan check-floorplan-routed scan-shift xcheck check-views check-views-top check-views-top-fault \
  scan-enable-timing equiv equiv-placed \
  check-views-top-2.0 pin-compare pin-compare-fault $(REHEARSAL_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/eq $(BUILD)/signoff-*
