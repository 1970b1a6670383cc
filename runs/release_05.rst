Runs 70 to 72: release 2.0
==========================

The release bars ran on commit 1c08a3f, which is 0ec9e3d with the records
of runs 66 to 69, the README and the integration notes, in the same
checkout and build as runs 67 to 69, side by side, four threads each::

    signoff run signoff/sepiolite_enc.toml --release -j 4 --out build/signoff-release
    signoff run signoff/sepiolite_enc_f100.toml --release -j 4 --out build/signoff-release-f100

Run 70 (80 MHz) took 55 minutes and run 71 (100 MHz) 56 minutes, most
of it in DRC and mutants. They gave::

    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sepiolite_enc_f100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Release bar (design's own bench alone)
     - Required
     - Release 1.2 (run 45)
     - Release 2.0 (run 70)
   * - Lines covered
     - at least 90%
     - 98.9%
     - 98.9%
   * - Branches covered
     - at least 90%
     - 98.1%
     - 98.1%
   * - Mutants, all
     - at least 85%
     - 90% (27 of 30)
     - 86.7% (26 of 30)
   * - Mutants, control logic
     - at least 70%
     - 90% (18 of 20, 3 more proved equivalent)
     - 90% (18 of 20, 3 more proved equivalent)

The survivors of the draw over all modules are mutants 3, 13, 18 and 27,
and of the control draw 95 and 103, as in run 64. Mutants 3, 13 and 18 are
caught by the clock gating bench, which the release bars leave out. The
``record`` check compared the 19 figures of each level with
``runs/signoff.csv``, and every one was within its bound. Run 71 gave the same coverage and mutant
figures as run 70.

Run 72 is CI (``.ci/run`` with an empty ``HOME``) on a clean clone of
1c08a3f, beside the two release runs on the same machine. It passed in
19 minutes 13 seconds. Its sign-off part gave lock N/A (no lock beside the
clone), design, bench, coverage and mutants passing, and the early sign-off
of both grades on the placed design passed, as did the floorplan and scan
check.

With these, release 2.0 is commit 1c08a3f. Its one open row is
``id_revision``: ``ID`` reads release 1.2's value, since the top-level
bench, held as it stood at release 1.2, expects it.
