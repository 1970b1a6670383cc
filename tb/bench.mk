BENCH_TOP := tb_sepiolite_enc
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := 12.5

# packages ahead of the modules that import them
BENCH_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard tb/models/*.v) $(wildcard tb/*.sv)

# one entry a run, its plusargs joined by commas
BENCH_RUNS := +test=workload \
              +test=stalls,+seed=1 \
              +test=stalls,+seed=2 \
              +test=extremes \
              +test=caps \
              +test=framing \
              +test=registers \
              +test=config,+seed=3 \
              +test=core_reset \
              +test=hk_reset \
              +test=reset_pulses,+seed=4

bench_comma := ,
bench_name = $(subst $(bench_comma)+seed=,-,$(patsubst +test=%,%,$(1)))
bench_entry = $(firstword $(foreach run,$(BENCH_RUNS),$(if $(filter $(1),$(call bench_name,$(run))),$(run))))

# a run passes when its last line, before the simulator's own report, is BENCH PASS
define bench_run
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s%N); \
	$(BENCH_BIN) $(subst $(bench_comma), ,$(1)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/logs/$(call bench_name,$(1)).log 2>&1; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$(call bench_name,$(1)).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_DIR)/logs/$(call bench_name,$(1)).log; then \
	  printf '%-18s pass  %4d.%03d s\n' $(call bench_name,$(1)) $$((ms / 1000)) $$((ms % 1000)); \
	else \
	  printf '%-18s FAIL  %4d.%03d s  (%s)\n' $(call bench_name,$(1)) $$((ms / 1000)) $$((ms % 1000)) \
	    $(BENCH_DIR)/logs/$(call bench_name,$(1)).log; \
	  exit 1; \
	fi
endef

$(BENCH_BIN): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(foreach run,$(BENCH_RUNS),$(call bench_name,$(run))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-%: $(BENCH_BIN)
	$(if $(call bench_entry,$*),$(call bench_run,$(call bench_entry,$*)),@echo "no bench run named $*"; exit 1)
