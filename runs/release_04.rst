Runs 63 to 65: CI and the release bars on the 2.0 candidate
===========================================================

Run 63 is CI (``.ci/run`` with an empty ``HOME``) on a clean clone of
commit 0b8cb72, which holds the layout of 9de1330 and the records of runs
57 to 62. It passed in 18 minutes 57 seconds, with the two release runs
below beside it on the same machine. Its sign-off part gave lock N/A (no
lock beside the clone), design, bench, coverage and mutants passing, and
the early sign-off of both grades on the placed design passed.

Runs 64 and 65 are the release bars of both grades on the build of runs 60
to 62 (commit 9de1330, with that run's ``runs/signoff.csv``), side by
side, four threads each::

    signoff run signoff/sepiolite_enc.toml --release -j 4 --out build/signoff-release
    signoff run signoff/sepiolite_enc_f100.toml --release -j 4 --out build/signoff-release-f100

Both took about 48 minutes and gave::

    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sepiolite_enc_f100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Release bar (design's own bench alone)
     - Required
     - Release 1.2 (run 45)
     - 2.0 candidate (run 64)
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

The survivors of the draw over all modules are mutants 3, 13, 18 and 27.
The first three are caught by the clock gating bench alone, which a release
leaves out, and 27 is release 1.2's mutant 28. The control draw's survivors
are 95 and 103, as before, and mutant 107 was proved equivalent in both
runs. The ``record`` check compared the 19 figures of each level with
``runs/signoff.csv``, and every one was within its bound. Run 65 gave the
same coverage and mutant figures as run 64.

The release bars pass, but the candidate is not released: the project's
view read-back fails at ss by up to 1.0 ps beyond its tolerance (run 60,
``view_readback`` in ``tb/pending``), and ``ID`` cannot take 2.0's own
revision while the top-level bench expects release 1.2's value.
