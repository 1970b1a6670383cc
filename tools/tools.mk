SYN := gatesyn
SIM := poppy
PNR := laypnr -no_splash -exit -threads $(THREADS)
EQ := eqcheck

SYN_VERSION = $(shell $(SYN) --version 2>/dev/null | head -1)
SIM_VERSION = $(shell $(SIM) --version 2>/dev/null | head -1)
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)
EQ_VERSION = $(shell $(EQ) --version 2>/dev/null | head -1)

# synthesis
SYNTH_PARAMETERS = $(if $(LANES),LANES=$(LANES),-)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(KIT_DIR)/macros.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYN) tools/synth.tcl $(KIT_DIR) $(SYNTH_DIR) $(SDC_FUNC) $(THREADS) $(SYNTH_PARAMETERS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true

# placed netlist, read back from the DEF
$(PLACED_NETLIST): $(PLACED_DEF) scripts/def_to_verilog.tcl
	mkdir -p $(dir $@)
	KIT_DIR=$(KIT_DIR) DEF=$(PLACED_DEF) NETLIST=$@ $(PNR) scripts/def_to_verilog.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Equivalence against the RTL, in the folder's real path with the inputs one
# folder below, since the checker refuses links and inputs beside its job.
# $(call eq_check,FOLDER,NETLIST,REFERENCE_OPTIONS,JOB_LINES)
EQ_LIBS = $(realpath $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_MACRO_LIBS))

define eq_check
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(SYN) ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(3) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hk_clk']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: report.json" \
	  "log_file: eq.log" \
	  $(4) > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQ) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h "Verdict" verdict.txt; exit $$status
endef

# the installed tools that the build needs
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYN)) $(firstword $(SIM)) $(firstword $(PNR)) $(firstword $(EQ)) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@echo "synthesis: $(SYN_VERSION)"
	@echo "simulator: $(SIM_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "equivalence: $(EQ_VERSION)"

# one simulation in four states, compiled and run at once
# $(call sim_run,TOP,FILES,PLUSARGS,PARAMETERS,SEED,LOG), PARAMETERS as NAME=VALUE
SIM_TIMESCALE := 1ns/1ps

sim_run = $(SIM) sim --top $(1) --timescale $(SIM_TIMESCALE) --threads $(THREADS) --build-threads $(THREADS) \
  $(foreach parameter,$(4),-G $(parameter)) $(if $(5),--seed $(5)) $(2) $(3) > $(6) 2>&1

# error lines, for grep
SIM_ERROR_LINES := -e '^ERROR:' -e '^FATAL:'

# four-state reset check: no control output may be unknown once the resets have acted
XCHECK_FILES = $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) tb/xcheck/reset_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIM) sim $(XCHECK_FILES) --top reset_xcheck_tb $(XCHECK_ARGS) > $(BUILD)/xcheck/run.log 2>&1 || { tail -8 $(BUILD)/xcheck/run.log; exit 1; }
	grep "XCHECK PASS" $(BUILD)/xcheck/run.log

# gate-level runs of a file list, for the scan shift simulation ({top}, {files}, {out})
SIM_GATES = $(SIM) sim --top {top} -f {files}
