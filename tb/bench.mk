BENCH_TOP := tb_sepiolite_enc
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := 12.5

# packages ahead of the modules that import them
BENCH_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard tb/models/*.v) $(wildcard tb/*.sv)

# one entry a run, its plusargs joined by commas
BENCH_RUNS := +test=workload \
              +test=capped \
              +test=paced \
              +test=stalls,+seed=1 \
              +test=stalls,+seed=2 \
              +test=extremes \
              +test=framing \
              +test=registers \
              +test=config,+seed=3 \
              +test=core_reset \
              +test=hk_reset \
              +test=reset_pulses,+seed=4

bench_comma := ,
bench_name = $(subst $(bench_comma)+seed=,-,$(patsubst +test=%,%,$(1)))
bench_entry = $(firstword $(foreach run,$(BENCH_RUNS),$(if $(filter $(1),$(call bench_name,$(run))),$(run))))

# one run in the simulator, or in Verilator as the sign-off builds it:
# $(call bench_command,RUN,LOG)
bench_plusargs = $(subst $(bench_comma), ,$(1)) +period_ns=$(BENCH_PERIOD_NS)
bench_command = $(call sim_run,$(BENCH_TOP),$(BENCH_FILES),$(call bench_plusargs,$(1)),,,$(2))
bench_command_verilator = $(BENCH_BIN) $(call bench_plusargs,$(1)) > $(2) 2>&1

# log folders, lines of the Verilator report, and error lines
bench_logs = $(BENCH_DIR)/logs
bench_logs_verilator = $(BENCH_DIR)/verilator
bench_report_verilator = -e '^- '
bench_errors = $(SIM_ERROR_LINES)
bench_errors_verilator = -e '%Error' -e 'Assertion failed'

# a run passes when its last line, before the simulator's own report, is BENCH PASS
# $(call bench_run,RUN,SUFFIX), SUFFIX empty for the simulator or _verilator
define bench_run
	@mkdir -p $(bench_logs$(2))
	@log=$(bench_logs$(2))/$(call bench_name,$(1)).log; \
	start=$$(date +%s%N); \
	$(call bench_command$(2),$(1),$$log); \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$($(if $(bench_report$(2)),grep -v $(bench_report$(2)),cat) $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	   && ! grep -q -e 'BENCH FAIL' $(bench_errors$(2)) $$log; then \
	  printf '%-18s pass  %4d.%03d s\n' $(call bench_name,$(1)) $$((ms / 1000)) $$((ms % 1000)); \
	else \
	  printf '%-18s FAIL  %4d.%03d s  (%s)\n' $(call bench_name,$(1)) $$((ms / 1000)) $$((ms % 1000)) $$log; \
	  exit 1; \
	fi
endef

# every run, one make call each: $(call bench_all,TARGET_PREFIX)
define bench_all
	@failed=0; \
	for run in $(foreach run,$(BENCH_RUNS),$(call bench_name,$(run))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

$(BENCH_BIN): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)
	@touch $@

.PHONY: bench bench-build bench-verilator

# runs in the simulator
bench:
	$(call bench_all,bench-)

bench-%:
	$(if $(call bench_entry,$*),$(call bench_run,$(call bench_entry,$*)),@echo "no bench run named $*"; exit 1)

# runs in Verilator
bench-build: $(BENCH_BIN)

bench-verilator: $(BENCH_BIN)
	$(call bench_all,bench-verilator-)

bench-verilator-%: $(BENCH_BIN)
	$(if $(call bench_entry,$*),$(call bench_run,$(call bench_entry,$*),_verilator),@echo "no bench run named $*"; exit 1)

# clock gating bench, a second top outside BENCH_FILES
GATING_TOP := tb_clock_gating
GATING_DIR := $(BENCH_DIR)/gating
GATING_BIN := $(GATING_DIR)/obj/V$(GATING_TOP)
GATING_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) tb/gating/gating_pkg.sv tb/gating/gate_probe.sv \
                tb/gating/tb_clock_gating.sv

gating_command = $(call sim_run,$(GATING_TOP),$(GATING_FILES),+period_ns=$(BENCH_PERIOD_NS),,,$(1))
gating_command_verilator = $(GATING_BIN) +period_ns=$(BENCH_PERIOD_NS) > $(1) 2>&1

# judged as bench_run judges: $(call gating_run,SUFFIX), SUFFIX empty for the simulator or _verilator
define gating_run
	@mkdir -p $(GATING_DIR)
	@log=$(GATING_DIR)/run$(1).log; \
	start=$$(date +%s%N); \
	$(call gating_command$(1),$$log); \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$($(if $(bench_report$(1)),grep -v $(bench_report$(1)),cat) $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	   && ! grep -q -e 'BENCH FAIL' $(bench_errors$(1)) $$log; then \
	  printf '%-18s pass  %4d.%03d s\n' gating $$((ms / 1000)) $$((ms % 1000)); \
	else \
	  printf '%-18s FAIL  %4d.%03d s  (%s)\n' gating $$((ms / 1000)) $$((ms % 1000)) $$log; \
	  exit 1; \
	fi
endef

$(GATING_BIN): $(GATING_FILES) tb/bench.mk
	@mkdir -p $(GATING_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(GATING_TOP) -Mdir $(GATING_DIR)/obj -o V$(GATING_TOP) $(GATING_FILES) \
	  > $(GATING_DIR)/build.log 2>&1 || (tail -n 40 $(GATING_DIR)/build.log; exit 1)
	@touch $@

.PHONY: bench-gating bench-gating-verilator

bench-gating:
	$(call gating_run,)

bench-gating-verilator: $(GATING_BIN)
	$(call gating_run,_verilator)
