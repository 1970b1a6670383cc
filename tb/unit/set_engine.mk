SET_ENGINE_BUILD := build/set_engine

SET_ENGINE_RTL := \
	rtl/set_engine.sv \
	rtl/set_dq.sv \
	rtl/set_upper.sv \
	rtl/set_walker.sv \
	rtl/set_scan.sv \
	rtl/set_quad.sv \
	rtl/set_q2.sv \
	rtl/set_qbig.sv \
	rtl/set_lsp.sv \
	rtl/clock_gate.sv \
	rtl/sram_256x32.sv \
	rtl/sram_1024x8.sv

SET_ENGINE_MODELS := \
	tb/models/sky130_fd_sc_hd__sdlclkp_2.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v

SET_ENGINE_CASES  := checker flat flat_detail high low noise peak ramp smooth0 smooth1 smooth2 smooth3 sparse
SET_ENGINE_PLANES := 0 2 4 15
SET_ENGINE_PLANS  := even odd stall stop
SET_ENGINE_BIN    := $(SET_ENGINE_BUILD)/obj/Vset_engine_tb
SET_ENGINE_FILES  := tb/unit/set_engine_tb.sv $(SET_ENGINE_RTL) $(SET_ENGINE_MODELS)

.PHONY: unit-set-engine unit-set-engine-verilator

$(SET_ENGINE_BIN): $(SET_ENGINE_RTL) $(SET_ENGINE_MODELS) tb/unit/set_engine_tb.sv tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module set_engine_tb -Mdir $(SET_ENGINE_BUILD)/obj \
		$(SET_ENGINE_FILES) \
		> $(SET_ENGINE_BUILD)/build.log 2>&1 || (tail -20 $(SET_ENGINE_BUILD)/build.log; exit 1)
	touch $@

# every case at every plane, back to back, once starting in each half
$(SET_ENGINE_BUILD)/even.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	rm -f $@
	for c in $(SET_ENGINE_CASES); do for p in $(SET_ENGINE_PLANES); do \
		echo "$$c $$p 63 0 -1" >> $@; done; done

$(SET_ENGINE_BUILD)/odd.plan: $(SET_ENGINE_BUILD)/even.plan
	echo "flat 0 1 0 -1" > $@
	cat $< >> $@

# random coder stalls
$(SET_ENGINE_BUILD)/stall.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	rm -f $@
	for c in $(SET_ENGINE_CASES); do for p in 0 4; do \
		echo "$$c $$p 40 30 -1" >> $@; done; done

# budget stops at chosen decisions, mixed with complete tiles; the last two
# stops fall while the next tile has already started
$(SET_ENGINE_BUILD)/stop.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"smooth0 0 10 0 0" "noise 0 20 10 1" "sparse 0 30 0 4095" "checker 2 5 0 700" \
		"smooth1 0 63 0 -1" "peak 4 2 20 3" "flat 0 0 0 0" "ramp 0 7 0 1000" \
		"high 0 63 0 -1" "smooth2 2 12 30 2500" "low 15 63 0 -1" "smooth3 0 9 0 4000" \
		"flat_detail 0 3 0 50" "noise 2 63 0 -1" "smooth1 0 63 0 4090" "checker 4 63 0 -1" \
		"ramp 4 63 30 722" "sparse 2 63 0 -1" > $@

# One 4x4 block of HH1 is significant in full at the top plane, so Q2 stays
# empty while Q4 holds seven sets at every later plane start. No tile of the
# common cases reaches that state. The reference model gives its decisions.
define SET_ENGINE_FULL_BLOCK
import sys
import encoder
import transform
from gen_cases import write_lines
from set_engine import Pyramid

base = sys.argv[1] + "/full_block"
coefficients = [[0] * 32 for _ in range(32)]
for y in range(16, 20):
    for x in range(16, 20):
        coefficients[y][x] = -1000 if (x + y) % 2 else 1000
pyramid = Pyramid(coefficients)
write_lines(base + ".coef", [transform.sign_magnitude(v) for row in coefficients for v in row], 4)
write_lines(base + ".pyr", pyramid.sram_bytes() + pyramid.upper_nodes(), 2)
for plane in (0, 4):
    decisions, capped = encoder.decision_sequence(coefficients, plane)
    write_lines(f"{base}_p{plane:02d}.dec", decisions, 2, len(decisions), 4)
endef
export SET_ENGINE_FULL_BLOCK

$(SET_ENGINE_BUILD)/cases/full_block.coef: tb/unit/set_engine.mk $(wildcard model/*.py)
	mkdir -p $(@D)
	cd model && python3 -c "$$SET_ENGINE_FULL_BLOCK" $(abspath $(@D))

$(SET_ENGINE_BUILD)/directed.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' "full_block 0 63 0 -1" "full_block 4 63 0 -1" "full_block 0 63 20 -1" > $@

# Tile switches before capped tiles: after a capped tile and after a tile that
# ends on its own, after a budget stop in the middle of a tile, at its first
# entry and while the next tile is already queued, after a half handed over 13
# decisions before the end of the tile ahead, and with stalls. LL3 splits at
# the top plane of smooth0..3 and sparse (its first child too in smooth0,
# smooth2 and smooth3), and not in noise, peak and checker.
$(SET_ENGINE_BUILD)/switch.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"checker 4 63 0 -1" "noise 0 63 0 -1" "smooth0 0 63 0 700" "noise 2 63 0 -1" \
		"noise 0 63 0 500" "smooth0 0 63 0 -1" "checker 0 0 0 0" "peak 0 63 0 -1" \
		"checker 4 63 0 2728" "smooth1 0 63 0 -1" "ramp 0 63 0 1586" "smooth2 0 63 0 -1" \
		"sparse 2 63 0 -1" "smooth3 0 63 0 -1 13" "checker 2 63 0 -1" "sparse 0 63 0 -1 13" \
		"high 0 63 0 -1" "peak 2 63 0 -1 13" "low 0 7 0 100" "smooth0 0 63 0 -1 13" \
		"sparse 4 63 50 -1" "peak 0 63 50 -1" "smooth1 0 5 40 3000" "noise 4 63 40 -1" > $@

# budget stops spread over a tile's steps, each before a capped tile of every
# kind, so that the launch meets the stopped tile's reads and writes
$(SET_ENGINE_BUILD)/stops.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"checker 0 63 0 1200" "smooth1 0 63 0 -1" "noise 2 63 0 2222" "smooth0 0 63 0 -1" \
		"sparse 0 63 0 333" "peak 0 63 0 -1" "smooth2 0 63 0 1777" "noise 0 63 0 -1" \
		"ramp 0 63 0 901" "sparse 0 63 0 -1" "peak 4 63 0 2999" "smooth3 0 63 0 -1" \
		"smooth0 0 63 0 57" "smooth1 0 63 0 -1" "checker 2 63 0 3100" "peak 2 63 0 -1" \
		"smooth3 0 63 0 2500" "noise 4 63 0 -1" "high 0 63 0 150" "smooth2 0 63 0 -1" \
		"low 0 63 0 200" "sparse 2 63 0 -1" "noise 0 63 0 3500" "smooth0 0 63 0 -1" > $@

# capped tiles back to back, each half handed over 13 decisions before the end
# of the tile ahead, the least lead with which the engine reads them in time
$(SET_ENGINE_BUILD)/lead.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"noise 0 63 0 -1" "smooth0 0 63 0 -1 13" "smooth2 0 63 0 -1 13" "peak 0 63 0 -1 13" \
		"smooth1 0 63 0 -1 13" "sparse 0 63 0 -1 13" "smooth3 0 63 0 -1 13" "noise 2 63 0 -1 13" \
		"checker 2 63 0 -1" "peak 2 63 0 -1 13" "checker 2 63 0 -1" "smooth0 0 63 0 -1 13" > $@

# Capped tiles back to back, the half of each handed over 0 to 21 cycles before
# the end of the tile ahead, then every other capped case at a lead of 13. A
# front reads the pyramid only for a 4x4 set's first split, so capped tiles end
# over a thousand cycles after its last read.
SET_ENGINE_HANDOVER_CASES := scatter smooth0 smooth2 smooth3 sparse peak

$(SET_ENGINE_BUILD)/handover.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	echo "smooth1 0 63 0 -1" > $@
	set -- $(SET_ENGINE_HANDOVER_CASES); for lead in $$(seq 0 21); do \
		echo "$$1 0 63 0 -1 $$lead" >> $@; shift; [ $$# -gt 0 ] || set -- $(SET_ENGINE_HANDOVER_CASES); done
	for c in smooth1 smooth2 smooth3 sparse peak noise pairs scatter coarse2 coarse3; do \
		echo "$$c 0 63 0 -1 13" >> $@; done

# The same leads while the front of the tile ahead reads the pyramid. No tile
# ends so at the cap, so each capped tile follows sparse stopped in or just
# after the eight reads in a row (four quads) that its front makes from
# decision 162. From a lead of 4 the stop is placed so that the arming's first
# reads meet those reads, and below it the arming reads only after the end.
# The stops and tiles are the costliest that a sweep over that placing and the
# eleven capped cases of the plan above found, each case taken twice. The last
# nine capped tiles, at leads of 13 to 21, have no LL3 split at their top
# plane, so their armed fronts walk the octave levels and read the pyramid
# after their first ten armed cycles as well, against the same eight reads.
$(SET_ENGINE_BUILD)/handover_busy.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	rm -f $@
	lead=0; for pair in smooth3:165 sparse:165 coarse3:165 smooth1:165 smooth2:165 smooth2:166 smooth3:167 sparse:168 \
		smooth0:169 smooth0:169 smooth1:169 coarse3:169 peak:169 pairs:171 peak:169 scatter:169 scatter:170 \
		noise:169 noise:169 pairs:177 coarse2:178 coarse2:179; do \
		echo "sparse 0 63 0 $${pair##*:}" >> $@; echo "$${pair%%:*} 0 63 0 -1 $$lead" >> $@; lead=$$((lead + 1)); done
	lead=13; for pair in bands_capped:169 scatter:169 scatter:169 late_split2:169 late_split:169 late_split:170 \
		late_split2:171 carry:169 carry:169; do \
		echo "sparse 0 63 0 $${pair##*:}" >> $@; echo "$${pair%%:*} 0 63 0 -1 $$lead" >> $@; lead=$$((lead + 1)); done

# the bands pattern at the cap: after capped tiles at leads of 13 and 21, at
# once, with stalls, and below the cap, with the tile it grew from
$(SET_ENGINE_BUILD)/bands.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"smooth0 0 63 0 -1" "bands_capped 0 63 0 -1 13" "bands_capped 0 63 0 -1 21" "bands_capped 0 63 0 -1" \
		"bands_capped 0 63 30 -1" "bands_capped 2 63 0 -1" "bands_capped 4 63 0 -1" "bands 0 63 0 -1" \
		"bands_capped 0 63 0 -1 13" > $@

# A Q4 split of the tile ahead while the next tile's front is armed.
# late_split reaches the cap at plane 0, and at plane 4 its Q4 step holds 34
# sets, where 4x4 node 40 splits after 18 that do not (its test is decision
# 2,199). ll3_bands, whose LL3 and level-3 bands are significant at the top
# plane, is handed over at every decision from 2,170 to 2,230 of it. In
# late_split2 the same split is decision 4,084, and ll3_bands follows at
# leads of 14 to 40. No idle coder cycle is allowed in either tile.
$(SET_ENGINE_BUILD)/late_split.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	rm -f $@
	for decision in $$(seq 2170 2230); do \
		echo "late_split 0 63 0 -1" >> $@; echo "ll3_bands 0 63 0 -1 $$((4096 - decision))" >> $@; done
	for lead in $$(seq 14 40); do \
		echo "late_split2 0 63 0 -1" >> $@; echo "ll3_bands 0 63 0 -1 $$lead" >> $@; done

# stripes at the cap back to back, each half handed over 64 cycles or more
# before the end of the tile ahead. Only three bins are refined at its plane
# 9, so the first quads and walks of plane 8 have few cycles to be read
# ahead. No idle coder cycle is allowed.
$(SET_ENGINE_BUILD)/stripes.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' "stripes 0 63 0 -1" "stripes 0 63 0 -1 64" "stripes 0 63 0 -1 64" \
		"stripes 0 63 0 -1 200" "stripes 0 63 0 -1 1000" > $@

# top_split at the cap right after a budget stop late in a tile, and again
# after a capped tile. Its top planes hold few decisions, and at a stop no
# entry of the tile ahead is left in the queue in front of its own. No idle
# coder cycle is allowed.
$(SET_ENGINE_BUILD)/top_split.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"smooth0 0 63 0 -1" "sparse 0 63 0 -1" "scatter 0 63 0 3000" "top_split 0 63 0 -1" \
		"smooth1 0 63 0 -1" "smooth2 0 63 0 -1" "top_split 0 63 0 -1" "smooth3 0 63 0 -1" "peak 0 63 0 -1" > $@

# turn_quad at the cap back to back, each half handed over 64 cycles or more
# before the end of the tile ahead. At its plane 6 the step turns to
# refinement while the level-0 octave walk still runs, and the walk then
# splits a 4x4 set whose fourth child needs its tile-buffer words while the
# next plane's Q2 sets are read ahead. No idle coder cycle is allowed.
$(SET_ENGINE_BUILD)/turn_quad.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' "turn_quad 0 63 0 -1" "turn_quad 0 63 0 -1 64" "turn_quad 0 63 0 -1 200" \
		"turn_quad 0 63 0 -1 1000" "turn_quad 0 63 0 -1 64" > $@

# stop_lead at the cap right after budget stops late in a tile (decisions
# 2,700 to 4,000 of tiles of several kinds), and after capped tiles. Its
# supply leaves two cycles without an item in its first twenty, so a tile
# that launches at a stop needs the same lead of queued entries as one that
# launches at a normal end. No idle coder cycle is allowed.
$(SET_ENGINE_BUILD)/stop_lead.plan: tb/unit/set_engine.mk
	mkdir -p $(SET_ENGINE_BUILD)
	printf '%s\n' \
		"smooth0 0 63 0 -1" "sparse 0 63 0 -1" "scatter 0 63 0 3000" "stop_lead 0 63 0 -1" \
		"smooth1 0 63 0 -1" "smooth2 0 63 0 -1" "stop_lead 0 63 0 -1" "smooth3 0 63 0 -1" "peak 0 63 0 -1" \
		"noise 0 63 0 2700" "stop_lead 0 63 0 -1" "smooth0 0 63 0 3333" "stop_lead 0 63 0 -1" \
		"checker 2 63 0 3100" "stop_lead 0 63 0 -1" "sparse 0 63 0 4000" "stop_lead 0 63 0 -1" \
		"smooth3 0 63 0 2900" "stop_lead 0 63 0 -1" "coarse2 0 63 0 3777" "stop_lead 0 63 0 -1" > $@

# The stall plan runs with several seeds of the coder's stall pattern. Each
# plan's idle coder cycles, inside tiles and between them, are held to its
# measured figures plus 3% or 5 cycles, whichever is more, because the engine
# is built to give the coder one decision a cycle.
SET_ENGINE_RUNS := even:1 odd:1 stall:1 stall:2 stall:3 stop:1 directed:1 switch:1 stops:1 lead:1 \
	handover:1 handover_busy:1 bands:1 late_split:1 stripes:1 top_split:1 \
	turn_quad:1 stop_lead:1

# one run in the simulator or in Verilator: $(call set_engine_run,PLUSARGS,SEED,LOG)
set_engine_run = $(call sim_run,set_engine_tb,$(SET_ENGINE_FILES),$(1),,$(2),$(3))
set_engine_run_verilator = $(SET_ENGINE_BIN) $(1) +verilator+seed+$(2) > $(3) 2>&1

# every run: $(call set_engine_runs,SUFFIX,LOG_FOLDER), SUFFIX empty or _verilator
define set_engine_runs
	mkdir -p $(2)
	passed=0; failed=0; missed=0; \
	for run in $(SET_ENGINE_RUNS); do \
		p=$${run%%:*}; seed=$${run##*:}; log=$(2)/$$p-$$seed.log; \
		cases=tests/cases; limits=; \
		case $$p in \
			even) limits="+bubble_limit=5 +switch_limit=1526" ;; \
			odd) limits="+bubble_limit=5 +switch_limit=1624" ;; \
			stall) limits="+bubble_limit=5 +switch_limit=166" ;; \
			stop) limits="+bubble_limit=5 +switch_limit=523" ;; \
			switch) limits="+bubble_limit=5 +switch_limit=126" ;; \
			stops) limits="+bubble_limit=5 +switch_limit=70" ;; \
			lead) limits="+bubble_limit=5" ;; \
			handover | handover_busy) limits="+handover +hand_margin=13" ;; \
			bands) limits="+handover +hand_margin=13 +debug" ;; \
			late_split | stripes | turn_quad) limits="+handover +hand_margin=13 +bubble_limit=0" ;; \
			top_split | stop_lead) limits="+bubble_limit=0" ;; \
			directed) cases=$(SET_ENGINE_BUILD)/cases ;; \
		esac; \
		$(call set_engine_run$(1),+plan=$(SET_ENGINE_BUILD)/$$p.plan +cases=$$cases $$limits,$$seed,$$log); \
		status=$$?; \
		listed=no; grep -q "^unit-set-engine/$$p " tb/pending && listed=yes; \
		if [ $$status -eq 0 ] && grep -q '^PASS' $$log; then \
			if [ $$listed = yes ]; then echo "$$p passes but is listed as a miss in tb/pending"; failed=$$((failed + 1)); \
			else passed=$$((passed + 1)); fi; \
		elif [ $$listed = yes ]; then echo "$$p fails, a miss listed in tb/pending"; missed=$$((missed + 1)); \
		else failed=$$((failed + 1)); fi; \
		echo "$$p seed $$seed: $$(grep '^SUMMARY' $$log || echo 'no summary, see '$$log)"; \
		grep -E '^(COVERAGE|LATENCY|CAPPED|HANDOVER)' $$log || true; \
	done; \
	echo "unit-set-engine: $$passed passed, $$missed listed misses, $$failed failed"; \
	test $$failed -eq 0
endef

SET_ENGINE_INPUTS := $(foreach p,$(SET_ENGINE_PLANS) directed switch stops lead handover handover_busy bands late_split \
	stripes top_split turn_quad stop_lead,$(SET_ENGINE_BUILD)/$(p).plan) \
	$(SET_ENGINE_BUILD)/cases/full_block.coef

unit-set-engine: $(SET_ENGINE_INPUTS)
	$(call set_engine_runs,,$(SET_ENGINE_BUILD))

unit-set-engine-verilator: $(SET_ENGINE_BIN) $(SET_ENGINE_INPUTS)
	$(call set_engine_runs,_verilator,$(SET_ENGINE_BUILD)/verilator)
