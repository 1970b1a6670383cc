Run 29: whole sign-off with the register-side reset fix and the anchored views
==============================================================================

A clean clone of commit 4bb264f went through
``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` and four
threads, in 43 minutes. Against run 26 it holds the shadow's hold after a
register-side reset (one more flop), the reset start of the benches, the
checks of every concurrent-request case, and the view step that anchors the
clock-to-output tables. The pending list is empty. The sign-off passed::

    PASS  bench        16 of 16 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 701 s
            note: lines: 98.7% by the design's own bench alone, which is what binds at a release
            note: branches: 97.8% by the design's own bench alone, which is what binds at a release
    PASS  slack        42 of 42 items passed, 1171 s
    PASS  lvs          11 of 11 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 2066 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 28 (all): rtl/set_engine.sv:127: u_set_engine.list_count[0] stuck at 0 ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 94 (control): rtl/set_qbig.sv:213: u_set_engine.u_qbig.head_requested[2] stuck at 1
    PASS  drc          3 of 3 items passed, 2270 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=4012 bench_set_test_cycles=4 bench_tile_cycles_max=4096 synth_cells=25143 ...
    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (b7cd654)
     - Run 29 (4bb264f)
   * - Cells after synthesis
     - 25,133
     - 25,143
   * - Worst setup slack at ss
     - +0.731 ns
     - +0.887 ns
   * - Worst hold slack at ff
     - +0.123 ns
     - +0.114 ns
   * - Power at tt, workload
     - 120.6 mW
     - 121.8 mW
   * - Static drop, worst rail
     - 0.045% (VSS, 0.812 mV)
     - 0.045% (VSS, 0.812 mV)
   * - Cell area
     - 446,990 um2
     - 452,419 um2
   * - Utilization by the formula
     - 47.18%
     - 47.19%
   * - Scan chains
     - 8 x 1,021 or 1,022, 1 x 137
     - 8 x 1,021 or 1,022, 1 x 138
   * - Mutants caught, own bench (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The drawn mutants are those of run 26. Mutants 12 and 19 of the ``all``
draw were caught only by the clock gating bench, as before. A trial of the
same layout with the bench of 23e881a, before the concurrent-request checks
and the reset pulse at the start, left control mutant 98 (``arm_go`` stuck
at 0) alive, which the ``registers`` run catches again here.

The project's checks then ran in the same checkout, all passing: the
floorplan and scan check (14 of 14), the scan shift simulation through the
nine chains, the four-state reset check, the read-back of the hand-off views
(27 of 27, with the same figures as run 28) and the equivalence checker,
which found the synthesized and the placed netlists equivalent to the RTL::

    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed

The views step anchored 272 clock-to-output tables at each corner, the late
ones by -10.5 to -0.4 ps at ss, -2.9 to 0 ps at tt and -2.1 to -0.4 ps at
ff.
