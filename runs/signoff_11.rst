Run 37: whole sign-off of release 1.1 on a new machine
======================================================

Run 35 signed off 52df81d. Since then only the bench changed (the
``carry`` tile in the ``extremes`` run, which catches mutant 29) along with
run records and the README. Run 37 repeated the whole sign-off on a clean
clone of f18d4df, on a machine that had been replaced since run 35, with an
empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record

It took 44 minutes and gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed

The 17 figures that it wrote are equal to those of run 35, so
``runs/signoff.csv`` is unchanged, and the layout picture is the same pixel
for pixel. The flow runs at a fixed four threads, and the rebuild on the
new machine repeated synthesis, placement, the tree and routing exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (52df81d)
     - Run 37 (f18d4df)
   * - Worst setup slack, ss_100C_1v60 (ns)
     - +0.901
     - +0.901
   * - Worst hold slack, ff_n40C_1v95 (ns)
     - +0.103
     - +0.103
   * - ``tile_cycles``, ``tile_period_paced``, ``set_test_cycles``
     - 3,987, 4,096, 4
     - 3,987, 4,096, 4
   * - Lines and branches covered
     - 98.6%, 97.8%
     - 98.9%, 98.1%
   * - Mutants caught, all and control (clock gating bench included)
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20

With the ``carry`` tile the bench covers 2,508 of 2,536 lines and 1,073
of 1,094 branches, and catches mutant 29. The survivors are 28 (all), and
95, 103 and 107 (control), as in run 36::

    note: survivor 28 (all): rtl/set_engine.sv:130: u_set_engine.list_count[0] stuck at 0 in 'list_count == 2'd2', ...
    note: survivor 95 (control): rtl/set_qbig.sv:234: u_set_engine.u_qbig.g_queue[2].head_asked_q stuck at 1 ...
    note: survivor 103 (control): rtl/set_qbig.sv:202: bit 1 of 'next_ptr + 1'b1' inverted, ...
    note: survivor 107 (control): rtl/out_fifo.sv:116: 'spare_count != 2'd2' stuck at 1, ...

The view read-back passed 27 of 27 items with the same margins as run 35.
Its smallest is still on the register port's input setup at ss_100C_1v60,
where the top read 5.3 ps less slack than flat timing against a tolerance
of 5.4 ps.
