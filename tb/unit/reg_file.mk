REG_FILE_BUILD := build/reg_file
REG_FILE_SOURCES := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/tie_bit.sv rtl/reg_file.sv \
	tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_fd_sc_hd__conb_1.v \
	tb/unit/reg_file_tb.sv
REG_FILE_BENCH := $(REG_FILE_BUILD)/obj/Vreg_file_tb

# clk periods in ps, the 100 MHz and the 80 MHz grade
REG_FILE_PERIODS := 10000 12500

# one run in the simulator or in Verilator: $(call reg_file_run,PLUSARGS,LOG)
reg_file_run = $(call sim_run,reg_file_tb,$(REG_FILE_SOURCES),$(1),,,$(2))
reg_file_run_verilator = $(REG_FILE_BENCH) $(1) > $(2) 2>&1
reg_file_errors = $(SIM_ERROR_LINES)
reg_file_errors_verilator = -e '^ERROR:' -e '%Error' -e '%Fatal'

# every period: $(call reg_file_runs,SUFFIX,LOG_FOLDER), SUFFIX empty or _verilator
# the status and the configuration side are reported apart, each with its own first errors
define reg_file_runs
	@mkdir -p $(2)
	@pass=0; fail=0; status_pass=0; config_pass=0; \
	for period in $(REG_FILE_PERIODS); do \
	  log=$(2)/clk$$period.log; \
	  $(call reg_file_run$(1),+clk_period_ps=$$period,$$log); \
	  status=$$?; \
	  grep -e '^DIRECTED' -e '^COVERAGE' -e '^THIRD' -e '^WORST' -e '^COLLISIONS' \
	    -e '^CONFIG DIRECTED' -e '^CONFIG COVERAGE' -e '^CONFIG COUNTS' -e '^CONFIG STILL' -e '^CONFIG REACH' -e '^CONFIG CLOSE' \
	    -e '^reg_file_tb' $$log; \
	  if grep -q '^reg_file_tb status: PASS' $$log; then status_pass=$$((status_pass + 1)); \
	  else grep $(reg_file_errors$(1)) $$log | grep -v '^ERROR: configuration' | head -5; fi; \
	  if grep -q '^reg_file_tb configuration: PASS' $$log; then config_pass=$$((config_pass + 1)); \
	  else grep '^ERROR: configuration' $$log | head -5; fi; \
	  if [ $$status -eq 0 ] && grep -q '^reg_file_tb: PASS' $$log && ! grep -q $(reg_file_errors$(1)) $$log; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); fi; \
	done; \
	echo "unit-reg-file: $$pass passed, $$fail failed (status side $$status_pass passed, configuration side $$config_pass passed)"; \
	test $$fail -eq 0
endef

.PHONY: unit-reg-file unit-reg-file-verilator
unit-reg-file:
	$(call reg_file_runs,,$(REG_FILE_BUILD))

unit-reg-file-verilator: $(REG_FILE_BENCH)
	$(call reg_file_runs,_verilator,$(REG_FILE_BUILD)/verilator)

$(REG_FILE_BENCH): $(REG_FILE_SOURCES) tb/unit/reg_file.mk
	@mkdir -p $(REG_FILE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module reg_file_tb -Mdir $(REG_FILE_BUILD)/obj -o Vreg_file_tb \
	  $(REG_FILE_SOURCES) > $(REG_FILE_BUILD)/verilate.log 2>&1 || (tail -30 $(REG_FILE_BUILD)/verilate.log; false)
	@touch $@
