Runs 67 to 69: whole sign-off of the 2.0 release candidate
===========================================================

Commit 0ec9e3d is the layout of runs 60 to 62 (commit 9de1330) with the
view read-back of run 66 and the records of runs 57 to 65. A clean clone
of it ran::

    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= \
      make signoff SIGNOFF_ARGS=--record THREADS=4

It took 64 minutes and gave::

    SIGNOFF PASS sepiolite_enc_f100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    view check passed at 80 and 100 MHz
    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed eco-scan-shift

Run 67 is the 80 MHz level, run 68 the 100 MHz level and run 69 the ECO
rehearsal's variant, timed at 10 ns. The pending list held one row of the
project's own, ``id_revision``, which no check of the sign-off reads.

The layout is the same as that of runs 60 to 62. ``runs/signoff.csv``,
which ``--record`` wrote again, is equal to the committed one in every
figure, and the layout and spares pictures have the same pixels. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz (run 67)
     - 100 MHz (run 68)
     - ECO variant (run 69)
   * - Worst setup at ss
     - +2.569 ns, ``pix_tdata[2]``
     - +0.069 ns, ``pix_tdata[2]``
     - +0.069 ns
   * - ``pix_tready`` setup at ss
     - +2.776 ns
     - +0.276 ns
     - +0.276 ns
   * - Worst hold at ff
     - +0.015 ns, ``pix_tdata[10]``
     - +0.015 ns
     - +0.015 ns
   * - Workload power at tt
     - 123.5 mW
     - 154.2 mW
     - 154.2 mW
   * - Static drop, VSS and VDD
     - 0.045% and 0.040%
     - 0.056% and 0.050%
     - 0.056% and 0.050%
   * - Tile cycles: mean, worst, paced; set test
     - 3,987, 4,096, 4,096; 4
     - the same
     - the same
   * - Coverage, lines and branches
     - 98.9% and 98.1%
     - 98.9% and 98.1%
     - 98.9% and 98.1%
   * - Mutants, all benches
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 18 of 20, 3 proved equivalent
     - 18 of 20, 3 proved equivalent
     - 18 of 20, 2 proved equivalent, 1 set aside
   * - ``frozen``
     -
     -
     - base layers, pins and outline unchanged

Mutant 107's proof ran out of time in run 69 as it did in run 62, and the
variant's count sets it aside. The view read-back passed all 30 items in
each grade, with the same differences and tolerances as run 66; its
smallest margin is 1.0 ps, on the ``pix_*`` output setup row at ss on the
falling edge and on the ``code_*`` input hold row at ff on the rising edge.
