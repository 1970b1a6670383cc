Runs 10, 12 and 13: signed off again from clean checkouts
=========================================================

Run 10 was ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 1c36e0a, which adds the ``full_block`` tile to the model's cases and
the top-level bench. It gave SIGNOFF PASS with 29 checks passed, the same
figures as run 09, and the project's own checks passed after it.

Run 12 was CI (``.ci/run``) on a fresh clone of b742ce0, with only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set and ``HOME``
empty. It passed in about 7 minutes. The placed design's worst setup slack
at ss was +0.28 ns, and the equivalence checker proved the placed netlist
equal to the RTL. The set engine's unit bench in it gives the cycle counts
of tiles at the decision cap:

::

    TILE 20 noise p00 half 0 stall 0 stop -1: 4096 decisions, 4101 cycles, 5 bubbles, latency 4
    TILE 24 peak p00 half 0 stall 0 stop -1: 4096 decisions, 4104 cycles, 8 bubbles, latency 4
    TILE 40 smooth2 p00 half 0 stall 0 stop -1: 4096 decisions, 4112 cycles, 16 bubbles, latency 4
    TILE 44 smooth3 p00 half 0 stall 0 stop -1: 4096 decisions, 4106 cycles, 10 bubbles, latency 4

These miss the requirement's bound of 4,096 cycles for every tile, so the
item stands in ``signoff/pending``. The sign-off's goal bounds only the
workload's mean, which is 4,014.

Run 13 was ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 89f1f8c, with the clock gating bench as an extra bench and the
pending list. Its report ends:

::

    PASS  coverage     3 of 3 items passed, 1160 s
    PASS  lvs          11 of 11 items passed, 1347 s
    PASS  rtl          6 of 6 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1756 s
            note: survivor 91 (control): rtl/set_engine.sv:120: u_set_engine.draining stuck at 0 in '!draining', in the logic of u_set_engine.early
    PASS  drc          3 of 3 items passed, 2276 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_tile_cycles=4014 bench_set_test_cycles=4 synth_cells=21017
      die_area_um2=4.9924e+06 core_area_um2=4.8922e+06 cell_area_um2=3.7111e+05
      wire_length_um=1.5953e+06 power_mw=117.04 period_ns=12.5
      setup_slack_ns=1.0148 hold_slack_ns=0.12731
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 42 minutes, against 25.5 for run 09, mostly in the
DRC deck. The mutant draw caught 30 of 30 over all modules and 19 of 20 in
control logic (4 proved equivalent), mutants 14 and 19 by the clock gating
bench; coverage was 98.7% of lines and 98.3% of branches. The floorplan and
scan check (15 of 15), the scan shift simulation through all nine chains
and the four-state reset check passed after it.

Nothing in the design changed between runs 09, 10 and 13, and their
layout figures are equal. The worst paths are those of run 09
(``signoff_04``).
