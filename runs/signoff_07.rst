Run 26: whole sign-off of the closed design
===========================================

A clean clone of commit b7cd654 went through
``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` and four
threads, in 53 minutes. It holds the armed-front schedule of the set engine,
the descending array declarations, the frozen outline, the pixel port guide,
the SRAM input limit and the bench of runs 22 and 25, with an empty pending
list. The sign-off passed with no open item::

    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 2156 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 28 (all): rtl/set_engine.sv:127: u_set_engine.list_count[0] stuck at 0 ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 94 (control): rtl/set_qbig.sv:213: u_set_engine.u_qbig.head_requested[2] stuck at 1
    PASS  drc          3 of 3 items passed, 2712 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_tile_cycles=4012 bench_set_test_cycles=4 bench_tile_cycles_max=4096 synth_cells=25133 ...
    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (89f1f8c)
     - Run 26 (b7cd654)
   * - Cells after synthesis
     - 21,017
     - 25,133
   * - Worst setup slack at ss
     - +1.015 ns
     - +0.731 ns
   * - Worst hold slack at ff
     - +0.127 ns
     - +0.123 ns
   * - Power at tt, workload
     - 117.0 mW
     - 120.6 mW
   * - Static drop, worst rail
     - 0.045%
     - 0.045% (VSS, 0.812 mV)
   * - Cell area
     - 371,110 um2
     - 446,990 um2
   * - Utilization by the formula
     - 45.9%
     - 47.18% on the frozen core
   * - ``tile_cycles``
     - 4,014
     - 4,012
   * - ``tile_cycles_max``
     -
     - 4,096
   * - Scan chains
     - 8 x 861 or 862, 1 x 137
     - 8 x 1,021 or 1,022, 1 x 137

The ``record`` check was not applicable, since ``--record`` wrote the new
figures into ``runs/signoff.csv``. The RTL comparison proved every register,
so the declarations of run 20 hold on the routed netlist as well.

The project's checks then ran in the same checkout. The floorplan and scan
check passed (14 of 14, the formula's figure 47.18% printed), the scan shift
simulation and the four-state reset check passed, and the equivalence
checker proved the synthesized and the placed netlists equal to the RTL
(run by hand after the make target stopped, ``make equiv equiv-placed``).
The read-back of the hand-off views failed two of its 27 items::

    FAIL abstract slow: code_* output max: +4.4163 against +4.4230 ns, beyond 3.6 ps;
         reg_* input max: +21.8780 against +21.8730 ns, beyond 3.0 ps;
         reg_* input min: +0.6227 against +0.6280 ns, beyond 3.3 ps
    FAIL abstract fast: reg_* input max: +23.0818 against +23.0803 ns, beyond 1.3 ps;
         reg_* input min: +0.1564 against +0.1581 ns, beyond 1.4 ps

At the top level the block's Liberty views give the register port's input
constraints up to 5.3 ps and the coded stream's output delay 6.7 ps away
from the flat timing, against tolerances of 1.3 to 3.6 ps derived from the
table interpolation, the clock latency and the edge slew (run 16). The
input rows carry no clock latency term, and the largest misses are on the
``hk_clk`` inputs, so the derivation probably leaves out how the clock
tree's latency enters the constraint tables; that was not confirmed. The
check stays as it is and the item is open. The differences are small
against the port slacks (at least 0.156 ns at ff and 0.614 ns at ss on the
abstract).

The make target stopped at that failure, so it now runs every project check
through ``make own-checks`` and fails afterwards if any failed. That target,
run in the same checkout, repeated all six with the same outcomes and ended
with ``own checks failed: check-views``. The failure stands in
``signoff/pending``. CI (``.ci/run``) passed on a clean clone
of the same commit in 15 minutes, beside this run.
