Runs 83 to 85: release 2.1
==========================

The release bars ran on commit 043e4e8, which is 18d6726 with the records
of runs 73 to 82 and the README, in the same checkout and build as runs 79
to 82, side by side, five jobs each::

    signoff run signoff/sepiolite_enc_revision_2_1.toml --release -j 5 --out build/signoff-release-2.1
    signoff run signoff/sepiolite_enc_revision_2_1_f100.toml --release -j 5 --out build/signoff-release-2.1-f100

Both took about 49 minutes, most of it in DRC and mutants, and gave::

    SIGNOFF PASS sepiolite_enc_revision_2_1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS sepiolite_enc_revision_2_1_f100: 30 passed; not applicable: lock, rebuilt, levels, faults

Run 83 is the 80 MHz level and run 84 the 100 MHz level. Both ran the
patched RTL and bench, with ``frozen`` against the base of the same build.

.. list-table::
   :header-rows: 1

   * - Release bar (design's own bench alone)
     - Required
     - Release 2.0 (run 70)
     - Release 2.1 (runs 83 and 84)
   * - Lines covered
     - at least 90%
     - 98.9%
     - 98.9% (2,528 of 2,556)
   * - Branches covered
     - at least 90%
     - 98.1%
     - 98.1% (1,083 of 1,104)
   * - Mutants, all
     - at least 85%
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - Mutants, control logic
     - at least 70%
     - 90% (18 of 20, 3 more proved equivalent)
     - 90% (18 of 20, 3 more proved equivalent)

The counts are of the design's own top-level bench, which the release bars
take. The survivors of the draw over all modules are mutants 3, 13, 18 and
27, and of the control draw 95 and 103, as in run 70; 3, 13 and 18 are
caught by the clock gating bench, which the release bars leave out. Mutant
107 was proved equivalent in both runs. The ``record`` check compared the 19
figures of each level with ``runs/signoff.csv`` and every one was within its
bound.

Run 85 is CI (``.ci/run`` with an empty ``HOME``) on a clean clone of
043e4e8, beside the two release runs on the same machine. It passed in 16
minutes 34 seconds: lock not applicable (no lock beside the clone), design,
bench, coverage and mutants passing, the early sign-off of both grades on
the placed design passing, and the floorplan and scan check passing 15 of
15 on the placed design.

With these, release 2.1 is commit 043e4e8. Its pending list holds two rows
of the project's own, ``spare_reach_routed`` and
``scan_enable_fanout_routed``, for the two items that the floorplan and scan
check fails on the routed layout of 2.0 and 2.1 alike (runs 74 and 79 to
82); neither can change in metal.
