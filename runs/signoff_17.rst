Runs 106 to 108: whole sign-off of the mended RTL on its new layout
====================================================================

Run 106, the whole sign-off
---------------------------

A clean clone of 5508f50, beside the locked files, ran::

    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT PDK=$PDK FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      HOME=EMPTY_FOLDER TMPDIR=/tmp make signoff SIGNOFF_ARGS=--record THREADS=4

It took about an hour: the build from the kit to the views, the pictures
and the rehearsal's change, the three levels, and the own checks. Its DEF
equals that of the working build of run 105 (SHA-256 ``9ecef287...``).
Every level passed every check::

    SIGNOFF PASS sepiolite_enc_f100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_rehearsal_f100: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check passed at each level (3 of 3 at the base levels, 2 of 2 at
the rehearsal's), the goals at each (8 of 8 at the base levels, 13 of 13 at
the rehearsal's, with its ``frozen`` figures), and the run wrote its figures
to ``runs/signoff.csv`` (commit 616247e). Then every own check passed::

    own checks passed: check-floorplan check-floorplan-routed scan-shift xcheck check-views check-views-top
      check-views-top-fault scan-enable-timing equiv equiv-placed check-views-top-2.0 pin-compare
      pin-compare-fault eco-scan-shift eco-equiv eco-xcheck eco-check-floorplan eco-check-views

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz
     - 100 MHz
   * - Worst setup at ss
     - +2.686 ns (``pix_tuser``)
     - +0.186 ns (``pix_tuser``)
   * - Worst hold at ff
     - +0.070 ns (``pix_tdata[1]``)
     - +0.070 ns (``pix_tdata[1]``)
   * - ``pix_tready`` through the views, setup at ss, hold at ff
     - +2.594 ns, +0.062 ns
     - +0.094 ns, +0.062 ns
   * - Workload power at tt (release 2.0: 123.52, 154.24 mW)
     - 123.28 mW (-0.2%)
     - 153.94 mW (-0.2%)
   * - Clock power at tt
     - 10.82 mW
     - 13.48 mW
   * - Static drop, worst rail
     - 0.045%
     - 0.056%
   * - Clock edge at register pins, tt
     - 133.6 ps
     - 133.6 ps
   * - Cells: synthesis, placed
     - 28,809, 41,092
     - the same
   * - Wire length
     - 2,158,841 um
     - the same
   * - Tile cycles: mean, worst, paced; set test
     - 3,987, 4,096, 4,096; 4
     - the same
   * - Mutants, every bench; design's own bench
     - 29 of 30, 17 of 20; 26 of 30, 17 of 20
     - the same
   * - DRC, antenna, LVS
     - clean
     - clean

The own checks gave: floorplan and scan on the routed DEF 15 of 15 (every
logic cell within 92.0 um of a spare group, at most 17 loads on a
``scan_en`` net, 688 buffers in its tree, chains of 8 x 1,065 flops in
``clk`` and 140 in ``hk_clk``); the views at the stand-in top level 2,432
port checks in 12 sessions with no negative slack, and release 2.0's views
failing there at ``pix_tready`` (-0.145 ns at 100 MHz and ss), as they
must; scan shift simulation of all nine chains; the equivalence checker's
verdict EQUIVALENT (exit 0) for the synthesized, placed and rehearsal
netlists; ``make scan-enable-timing`` in both grades +21.892 ns of setup
at ss, +0.888 ns of hold at ff and a slowest edge of 0.616 ns at ss
(``scan_en_l5_1_buf/A``). The floorplan's utilization by the
specification's formula is 47.87% (46% planned).

The rehearsal's level changed no cell (none added, removed, resized or
moved) and rerouted 12 nets, with base layers, pins and outline equal to
the base (``frozen`` 3 of 3).

``make clock-report`` on the same layout (the working build, equal DEF):
``clk`` flops at 3.822 ns mean at ss (3.377 to 3.895 ns), 11 to 12 cells
to a flop (11.1 on average over the ``clk`` flops); the pixel input taps at
4.087 ns, 0.26 to 0.27 ns after the mean; SRAM clock pins 3.623 to
3.874 ns; at ff the flops at 1.426 ns mean.

Run 107, the release bars
-------------------------

The same clone, moved to 69cc223 (the record file of run 106 and the
pictures committed), which the locked files stand beside, ran the release
bars of both base levels on run 106's build (``signoff run
signoff/sepiolite_enc.toml --release -j 7`` and the same for
``sepiolite_enc_f100``, side by side, about 35 minutes)::

    SIGNOFF PASS sepiolite_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sepiolite_enc_f100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in both (3 of 3), and the record check found every
figure within 2% of ``runs/signoff.csv`` as run 106 wrote it (19 of 19).
No file that the build reads differs between 5508f50 and 69cc223. The
release bars count mutants by the design's own bench alone: 26 of 30
(survivors 3, 12, 18 and 27; 3, 12 and 18 are caught by the clock gating
bench in run 106) and 17 of 20 in control logic (survivors 95, 104 and
108). Mutant 28 (``credit_before_negative`` inverted) is caught by the
locked bench's ``extremes`` run. The rehearsal is no release, and its
level ran in run 106 only.

Run 108, CI
-----------

``.ci/run`` passed on a clean clone of 8025761 with an empty ``HOME`` in
9 minutes. No file that the build reads differs between 5508f50 and
8025761 but the plan's size table, which is a document. It passed again on
67c0e50, with the records and the README of runs 106 and 107, in about
8 minutes.
