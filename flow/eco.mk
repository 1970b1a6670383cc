# Metal-only changes of the routed block. A change NAME is eco/NAME.patch,
# applied to a copy of rtl/ and tb/, and eco/NAME.eco, the edit list that the
# ECO stage applies to the base's routed database. Each change builds in
# build/eco/NAME, and ECO_CHANGE selects one.
ECO_CHANGE ?= rehearsal
ECO_CHANGES := $(sort $(basename $(notdir $(wildcard eco/*.eco))))
ECO_DIR := $(BUILD)/eco/$(ECO_CHANGE)
ECO_SRC := $(ECO_DIR)/src
ECO_BACKEND := $(ECO_DIR)/backend
ECO_BASE := $(BUILD)/backend
ECO_PATCH := eco/$(ECO_CHANGE).patch
ECO_EDITS := eco/$(ECO_CHANGE).eco
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth

# the change's own sign-off configurations
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_$(ECO_CHANGE).toml
ECO_SIGNOFF_CONFIG_F100 := signoff/$(TOP)_$(ECO_CHANGE)_f100.toml
ECO_SIGNOFF_JOBS ?= 3

.PHONY: eco eco-src eco-synth eco-signoff eco-signoff-f100 eco-scan-shift eco-equiv eco-equiv-run eco-xcheck \
  eco-check-floorplan eco-check-views eco-net-slack eco-views-diff eco-changes FORCE

eco-changes:
	@echo "changes: $(ECO_CHANGES); make eco applies $(ECO_CHANGE)"

ifeq ($(filter $(ECO_CHANGE),$(ECO_CHANGES)),)
$(error no change $(ECO_CHANGE) in eco/: $(ECO_CHANGES))
endif

eco: eco-synth $(ECO_BACKEND)/6_final.odb $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CHANGE) BACKEND_DIR=$(ECO_BACKEND) -o $(ECO_BACKEND)/5_route.odb \
	  $(ECO_BACKEND)/6_final.png gds views

# The change's content. The file is rewritten only when the patch or the edit
# list reads differently, so the stages below follow content, not file times.
ECO_DIGEST := $(ECO_DIR)/change.sha256

$(ECO_DIGEST): FORCE
	mkdir -p $(ECO_DIR)
	sha256sum $(ECO_PATCH) $(ECO_EDITS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# The patched copy of rtl/ and tb/. Files whose content the patch run leaves
# as it was keep their times, so synthesis reruns only on a real change.
eco-src: $(ECO_DIR)/src.stamp

$(ECO_DIR)/src.stamp: $(ECO_DIGEST) $(shell find rtl tb -type f)
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r rtl tb $(ECO_DIR)/src.new/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $(ECO_PATCH)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	touch $@

# synthesis of the patched copy, by the tools' own rule
eco-synth: $(ECO_DIR)/src.stamp kit
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	  RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYNTH_DIR)/$(TOP).v

# the design description of the patched copy
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src.stamp
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@

# The change itself. The views' sub-make reads these files as made, so the
# rule stands only where the back end is the base's.
ifeq ($(BACKEND_DIR),$(ECO_BASE))
$(ECO_BACKEND)/6_final.odb $(ECO_BACKEND)/6_final.def $(ECO_BACKEND)/6_final.v &: $(ECO_BASE)/6_final.odb \
  $(ECO_DIGEST) flow/eco.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(ECO_BACKEND)
	ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) BACKEND_DIR=$(ECO_BACKEND) \
	  /usr/bin/time -f "wall %e s, peak %M kB" $(PNR) flow/eco.tcl > $(ECO_BACKEND)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BACKEND)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO_BACKEND)/6_eco.log
	tail -n 1 $(ECO_BACKEND)/6_eco.log
endif

# Sign-off of the change at both grades, each configuration naming this
# change's folder, so that it cannot pass on another change's layout. Both
# read what make eco built, and can run side by side.
eco-signoff:
	test -f $(ECO_SIGNOFF_CONFIG) || { echo "change $(ECO_CHANGE) has no sign-off configuration"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-$(ECO_CHANGE)

eco-signoff-f100:
	test -f $(ECO_SIGNOFF_CONFIG_F100) || { echo "change $(ECO_CHANGE) has no 100 MHz sign-off configuration"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG_F100) -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-$(ECO_CHANGE)-f100

# The project's own checks on the change's build. None of them reads the
# base's netlist, views or RTL.

# the rehearsal's own checks, for the list that own-checks runs
REHEARSAL_CHECKS := eco-scan-shift eco-equiv eco-xcheck eco-check-floorplan eco-check-views

# scan shift through the chains of the change's netlist, which must be the base's
eco-scan-shift: eco
	$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CHANGE) BACKEND_DIR=$(ECO_BACKEND) -o $(ECO_BACKEND)/5_route.odb scan-shift

# The final netlist against the patched RTL, in functional mode and without
# the scan outputs. The clock tree stage copies some clock gates, which the
# checker cannot pair, so each copy is merged back into its original once
# its inputs are seen to come from the original's nets through buffers.
ECO_EQ_NETLIST := $(ECO_DIR)/eq/final.functional.v

eco-equiv: eco
	mkdir -p $(ECO_DIR)/eq
	python3 scripts/remove_ports.py $(ECO_BACKEND)/6_final.v $(ECO_DIR)/eq/final.scan_off.v --top $(TOP) --port scan_out
	python3 scripts/merge_gate_copies.py $(ECO_DIR)/eq/final.scan_off.v $(ECO_EQ_NETLIST)
	$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CHANGE) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  eco-equiv-run

eco-equiv-run:
	$(call eq_check,$(ECO_DIR)/eq/final,$(ECO_EQ_NETLIST),$(EQ_REF_SCAN_OFF),$(EQ_SCAN_OFF))

# four-state reset check of the patched RTL and bench
eco-xcheck: eco-src
	$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CHANGE) ECO_XCHECK_DIR=$(ECO_DIR)/xcheck \
	  ECO_XCHECK_FILES="$(ECO_RTL_FILES) $(sort $(wildcard $(ECO_SRC)/tb/models/*.v)) $(ECO_SRC)/tb/xcheck/reset_xcheck_tb.sv" \
	  eco-xcheck-run

# floorplan and scan targets on the change's routed DEF; the spares that its
# ECO stage wired are read from its report and are the only ones not tied
eco-check-floorplan: eco
	python3 scripts/check_floorplan.py --def $(ECO_BACKEND)/6_final.def --settings flow/settings.tcl \
	  --used-spares $(ECO_BACKEND)/6_eco.rpt \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)

# the change's views read back at both grades
eco-check-views: eco
	$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CHANGE) BACKEND_DIR=$(ECO_BACKEND) -o $(ECO_BACKEND)/5_route.odb \
	  check-views

# worst setup path at ss and hold path at ff through each net that the
# change touched or rerouted
eco-net-slack: eco
	for check in max min; do \
	  if [ $$check = max ]; then lib=$(KIT_LIB_SLOW); rc=max; else lib=$(KIT_LIB_FAST); rc=min; fi; \
	  DB=$(ECO_BACKEND)/6_final.odb SDC=$(SDC_FUNC) CELL_LIB=$$lib RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rc.calibre \
	    CHECK=$$check ECO_REPORT=$(ECO_BACKEND)/6_eco.rpt REPORT=$(ECO_BACKEND)/6_eco.$$check.txt \
	    $(PNR) scripts/net_slack.tcl > $(ECO_BACKEND)/6_eco.$$check.log 2>&1 || { tail -n 20 $(ECO_BACKEND)/6_eco.$$check.log; exit 1; }; \
	  cat $(ECO_BACKEND)/6_eco.$$check.txt; \
	done

# which views differ from the base's
eco-views-diff: eco
	@for file in $$(cd $(ECO_BASE) && find views -type f \( -name '*.lib' -o -name '*.lef' -o -name '*.v' -o -name '*.spef' -o -name '*.sdc' \) | sort) 6_final.gds; do \
	  if cmp -s $(ECO_BASE)/$$file $(ECO_BACKEND)/$$file; then echo "same     $$file"; \
	  elif [ $${file##*.} = gds ]; then echo "differs  $$file"; \
	  else echo "differs  $$file, $$(diff $(ECO_BASE)/$$file $(ECO_BACKEND)/$$file | grep -c '^>') lines"; fi; \
	done
