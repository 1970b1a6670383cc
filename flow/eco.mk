# metal-only change of the routed block, built beside the base in build/eco
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BACKEND := $(ECO_DIR)/backend
ECO_BASE := $(BUILD)/backend
ECO_PATCH := eco/rehearsal.patch
ECO_EDITS := eco/rehearsal.eco
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco eco-src eco-synth eco-signoff eco-scan-shift

eco: eco-synth $(ECO_BACKEND)/6_final.odb $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND) -o $(ECO_BACKEND)/5_route.odb \
	  $(ECO_BACKEND)/6_final.png gds views

# The patched copy of rtl/ and tb/. Files whose content the patch run leaves
# as it was keep their times, so synthesis reruns only on a real change.
eco-src: $(ECO_DIR)/src.stamp

$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(shell find rtl tb -type f)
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
  $(ECO_EDITS) flow/eco.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(ECO_BACKEND)
	ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) BACKEND_DIR=$(ECO_BACKEND) \
	  /usr/bin/time -f "wall %e s, peak %M kB" $(PNR) flow/eco.tcl > $(ECO_BACKEND)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BACKEND)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO_BACKEND)/6_eco.log
	tail -n 1 $(ECO_BACKEND)/6_eco.log
endif

eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-eco

# the scan shift simulation on the variant's netlist, whose chains must be
# those of the base
eco-scan-shift: eco
	$(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND) -o $(ECO_BACKEND)/5_route.odb scan-shift
