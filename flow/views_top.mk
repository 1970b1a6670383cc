# The block timed at a stand-in top level through its hand-off views alone:
# the abstract, the Liberty view of each corner and each grade's constraint
# views, as an integrator reads them. VIEWS_TOP_DIR may name another build's
# views, which are then taken as they are.
VIEWS_TOP_DIR ?= $(VIEW_DIR)
VIEWS_TOP_OUT ?= $(BACKEND_DIR)/views_top
VIEWS_TOP_ARGS ?=

.PHONY: check-views-top check-views-top-2.0 check-views-top-fault

check-views-top: $(KIT_DIR)/macros.txt scripts/views_top.py scripts/views_top.tcl \
  $(if $(filter $(abspath $(VIEW_DIR)),$(abspath $(VIEWS_TOP_DIR))),views)
	$(PYTHON_EXE) scripts/views_top.py --views $(VIEWS_TOP_DIR) --grade 80 . --grade 100 f100 \
	  --tech-lef $(TECH_LEF) --cell-libs $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) \
	  --timer '$(PNR)' --out $(VIEWS_TOP_OUT) $(VIEWS_TOP_ARGS)

# Release 2.0's views, built from its own commit in a folder of their own,
# must fail the check at pix_tready at 100 MHz and ss. The build runs with a
# clean environment, because this Makefile exports its own build folders and
# the release's build would otherwise write into them.
REF_2_0_COMMIT := 1c08a3f
REF_2_0_DIR := $(BUILD)/ref_2_0
REF_2_0_VIEWS := $(REF_2_0_DIR)/build/backend/views
REF_2_0_CHECK_DIR := $(BACKEND_DIR)/views_top_2_0
REF_2_0_ENV := PATH HOME PDK_ROOT PDK FLOW_HOME PYTHON_EXE TMPDIR LANG

$(REF_2_0_DIR)/Makefile:
	git cat-file -e $(REF_2_0_COMMIT)^{commit} || { echo "commit $(REF_2_0_COMMIT) of release 2.0 is not in this clone"; exit 1; }
	mkdir -p $(REF_2_0_DIR)
	git archive $(REF_2_0_COMMIT) | tar -x -C $(REF_2_0_DIR)

check-views-top-2.0: $(REF_2_0_DIR)/Makefile $(KIT_DIR)/macros.txt
	cd $(REF_2_0_DIR) && env -i $(foreach name,$(REF_2_0_ENV),$${$(name):+$(name)="$$$(name)"}) \
	  $(MAKE) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) views THREADS=$(THREADS) > views.log 2>&1 || { tail -n 30 views.log; exit 1; }
	tail -n 1 $(REF_2_0_DIR)/views.log
	rm -rf $(REF_2_0_CHECK_DIR)
	mkdir -p $(REF_2_0_CHECK_DIR)
	@$(MAKE) --no-print-directory check-views-top VIEWS_TOP_DIR=$(REF_2_0_VIEWS) VIEWS_TOP_OUT=$(REF_2_0_CHECK_DIR) \
	  VIEWS_TOP_ARGS=--functional-views-only \
	  > $(REF_2_0_CHECK_DIR)/check.log 2>&1; \
	status=$$?; \
	tail -n 4 $(REF_2_0_CHECK_DIR)/check.log; \
	report=$(REF_2_0_CHECK_DIR)/report.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "release 2.0's views passed the top-level check, which must fail at pix_tready"; exit 1; \
	fi; \
	if [ ! -s $$report ] || ! grep -q "^problems: 0$$" $$report; then \
	  echo "the top-level check did not run to the end on release 2.0's views ($(REF_2_0_CHECK_DIR)/check.log)"; exit 1; \
	fi; \
	echo "failing rows on release 2.0's views:"; \
	grep " FAIL" $$report; \
	row=$$(grep -E "^pix_tready +output +100 +func +slow +setup +-[0-9.]+ +FAIL" $$report); \
	if [ -n "$$row" ]; then \
	  echo "release 2.0's views fail at the top level at pix_tready, 100 MHz grade, slow corner, setup slack $$(echo $$row | awk '{print $$7}') ns, as they must"; \
	else \
	  echo "release 2.0's views failed, but not at pix_tready at 100 MHz and the slow corner"; exit 1; \
	fi

# The check must fail on views whose slow shift view has lost scan_in[0]'s arcs.
VIEWS_TOP_FAULT_DIR := $(BACKEND_DIR)/views_top_fault
check-views-top-fault: views scripts/damage_views.py
	$(PYTHON_EXE) scripts/damage_views.py --views $(VIEW_DIR) --out $(VIEWS_TOP_FAULT_DIR) --plant shift_scan_arc_removed
	@$(MAKE) --no-print-directory check-views-top VIEWS_TOP_DIR=$(VIEWS_TOP_FAULT_DIR)/shift_scan_arc_removed/views \
	  VIEWS_TOP_OUT=$(VIEWS_TOP_FAULT_DIR)/check > $(VIEWS_TOP_FAULT_DIR)/check.log 2>&1; \
	status=$$?; \
	report=$(VIEWS_TOP_FAULT_DIR)/check/report.txt; \
	if [ $$status -eq 0 ]; then echo "the top-level check passed views without scan_in[0]'s shift arcs"; exit 1; fi; \
	if [ ! -s $$report ] || ! grep -q "^problems: 0$$" $$report; then \
	  echo "the top-level check did not run to the end on the damaged views ($(VIEWS_TOP_FAULT_DIR)/check.log)"; exit 1; fi; \
	grep " FAIL" $$report; \
	if grep -qE "^scan_in\[0\] +input +(80|100) +shift +slow +setup +- +FAIL no timed path" $$report; then \
	  echo "the top-level check fails at scan_in[0] in shift at the slow corner once its arcs are gone, as it must"; \
	else echo "the top-level check failed on the damaged views, but not at scan_in[0] in shift at the slow corner"; exit 1; fi
