Run 33: whole sign-off with the faster pyramid scan alone
=========================================================

The faster pyramid scan (``T_post`` 819) was merged before the set
engine's change, which was still under review, so a whole sign-off of
commit 8ea86a1 ran on a clean clone with an empty ``HOME`` as a fall-back
release candidate::

    make signoff SIGNOFF_ARGS=--record

It gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (release 1.0)
     - Run 33
   * - Cells after synthesis
     - 25,143
     - 25,482
   * - Worst setup slack, ss (ns)
     - +0.887
     - +0.795
   * - Worst hold slack, ff (ns)
     - +0.114
     - +0.128
   * - Power on the workload, tt (mW, estimate)
     - 121.8
     - 122.1
   * - ``tile_cycles``
     - 4,012
     - 3,987
   * - ``tile_period_paced``
     - no run
     - 4,096
   * - Mutants caught by the design's own bench, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

The figures were not committed to ``runs/signoff.csv``, since the set
engine's change was merged after review and signed off in run 35. The
workload's tile time fell by 25 cycles because each tile is ready for
coding 112 cycles earlier.
