Run 35: whole sign-off of release 1.1
=====================================

Commit 52df81d holds the two changes of release 1.1: the pyramid scan at
two blocks a cycle (``T_post`` 931 to 819, findings 20 to 26 of the review
table) and the set engine's deeper ``Q4`` read-ahead with the armed front
on its own pyramid port (findings 27 to 32). The layout was built again
from the RTL with the flow of release 1.0 on the frozen outline, since the
change adds capture flops beside every tile-buffer macro and the pyramid
macro, and new port-0 wiring at each of them. A clean clone ran with an
empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record

It took 55 minutes and gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed

The figures went into ``runs/signoff.csv``. The view read-back passed 27 of
27 items. Its smallest margin is now 0.1 ps, on the register port's input
setup at ss_100C_1v60, where the top level read 5.3 ps less slack than
flat timing against a tolerance of 5.4 ps.

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures are those of run 29 (a clean checkout of 4bb264f).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 35)
   * - Cells after synthesis
     - 25,143
     - 25,964
   * - Placed cells, with buffers and the tree
     - 33,434
     - 35,051
   * - Standard cell area (um2)
     - 452,419
     - 463,812
   * - Worst setup slack, ss_100C_1v60 (ns)
     - +0.887
     - +0.901
   * - Worst hold slack, ff_n40C_1v95 (ns)
     - +0.114
     - +0.103
   * - Power on the workload, tt_025C_1v80 (mW, estimate)
     - 121.8
     - 123.0
   * - Static drop, VSS and VDD
     - 0.045%, 0.040%
     - 0.045%, 0.040%
   * - Scan chains
     - 6 x 1,022, 2 x 1,021, 138
     - 6 x 1,059, 2 x 1,058, 138
   * - ``tile_cycles`` (workload)
     - 4,012
     - 3,987
   * - ``tile_period_paced``
     - 4,102 and 4,103 on its RTL (run 31)
     - 4,096
   * - Lines and branches covered
     - 98.7%, 97.8%
     - 98.6%, 97.8%
   * - Mutants caught by the design's own bench, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 17 of 20

Synthesis counts by unit (``build/synth/counts.txt`` of each run). The
layout's timing repair renames and moves gates across units, so these are
the counts that compare.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
     - Change
   * - Set engine
     - 14,687
     - 15,158
     - +471 (``Q4`` slots and head registers +616 in the queue unit)
   * - Transform control
     - 5,760
     - 5,881
     - +121 (pyramid builder +128)
   * - Tile-buffer wrappers, four
     - 191
     - 373
     - +182 (port-0 capture flops)
   * - Pyramid wrapper
     - 19
     - 55
     - +36 (port-0 capture flops)
   * - Every other unit
     - 4,486
     - 4,497
     - +11
   * - Total
     - 25,143
     - 25,964
     - +821

``scripts/compare_layouts.py`` compared the two routed DEFs::

    python3 scripts/compare_layouts.py 1.0/6_final.def 1.1/6_final.def

    registers and macros found in both layouts: 8244
    moved by more than 0 um: 8229
    displacement um: mean 139.1, median 114.2, 90th percentile 275.0, largest 513.5 (u_xform_ctrl.g_lane[1].u_col.u_pipe.pred_neg[9]$_DFF_P_)
    macros moved: none

It found 374 registers that only 1.1 has (124 port-0 capture flops of the
tile buffer, 9 of the pyramid, 155 in the set engine and 86 in the
transform control, where synthesis named the pyramid builder's new
registers) and 81 that only 1.0 has. Every register that both hold moved,
since the layout was placed again, while the macros, pins, outline and
grid are the same. The pictures below are release 1.0's (run 29, the
picture that release committed) and release 1.1's (run 35, the one in
``doc/layout.png``), each written by ``make picture``.

.. image:: layout_release_1_0.png
   :alt: routed layout of release 1.0

.. image:: ../doc/layout.png
   :alt: routed layout of release 1.1
