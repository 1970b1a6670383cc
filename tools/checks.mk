# checks of a metal-only change's build, and the versions for the run records

# the versions of tools-check by step, without the tools' names
.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(subst $(firstword $(SYN)) ,,$(SYN_VERSION))"
	@echo "simulator: $(subst $(firstword $(SIM)) ,,$(SIM_VERSION))"
	@echo "place and route: $(subst $(firstword $(PNR)) ,,$(PNR_VERSION))"
	@echo "equivalence: $(subst $(firstword $(EQ)) ,,$(EQ_VERSION))"

# a netlist with scan, compared with scan off and without the scan outputs:
# the reference's option and the job's line
EQ_REF_SCAN_OFF := --remove-port scan_out
EQ_SCAN_OFF := "constants: {scan_en: 0}"

# four-state reset check of the files in ECO_XCHECK_FILES, in ECO_XCHECK_DIR
.PHONY: eco-xcheck-run
eco-xcheck-run:
	mkdir -p $(ECO_XCHECK_DIR)
	$(SIM) sim $(ECO_XCHECK_FILES) --top reset_xcheck_tb $(XCHECK_ARGS) > $(ECO_XCHECK_DIR)/run.log 2>&1 \
	  || { tail -8 $(ECO_XCHECK_DIR)/run.log; exit 1; }
	grep "XCHECK PASS" $(ECO_XCHECK_DIR)/run.log
