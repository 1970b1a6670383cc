Run 27: the view read-back's misses traced, port drivers added to the tolerance
===============================================================================

``scripts/check_views.py`` ran on the build of run 26 (b7cd654) at 63c857c,
which changed only the check and the integration notes. The damaged views
ran through ``scripts/damage_views.py`` with the same check command. Neither
went through make, whose targets would have rebuilt the layout in that
build folder.

Register port inputs
--------------------

The worst ``reg_wdata[3]`` setup path at ss_100C_1v60, stage by stage, in
the flat timing with the block's constraint view and at the top with the
abstract:

.. list-table:: ``reg_wdata[3]`` setup, ns
   :header-rows: 1

   * - Stage
     - Flat
     - Top
   * - Data port slew, driver delay
     - 0.0423, 0.0181
     - 0.0431, 0.0181
   * - ``hk_clk`` slew, driver delay (early)
     - 0.1576, 0.1087
     - 0.1614, 0.1112
   * - Data path less clock latency plus setup time
     - 0.2677
     - 0.2652 (setup table)
   * - Slack
     - 21.8730
     - 21.8780

The table's value at the top's slews is 2.5 ps below the flat figure, which
the edge term (2.2 ps) and the table term (0.6 ps) cover. The other 2.5 ps
is the driving cell of ``hk_clk``: at the top it drives the pin's 32.5 fF
as one load, in the flat timing the port net shields part of it, and the
clock reaches the block 2.5 ps later at the top. No term counted that
delay, only the slower slew. The hold path shows the same 2.7 ps (0.1229
against 0.1202 ns, late derate). The tolerance now adds the difference of
the driver delays at the clock port, and for inputs at the data port, as
the timer reports them in each path.

Coded stream output
-------------------

On ``code_tdata[30]`` the clock driver gives 0.7 ps and the edge 1.9 ps of
the 6.7 ps. The remaining 4.2 ps lies in the Liberty view. With the clock
an ideal ramp and no derate, the flat timing at each of the view's load
indices reads the view's table to within 3.4 ps when that index is the
external load (``set_load``), and 10 ps below it when the index counts the
port net's 1.4 fF as well:

.. list-table:: ``code_tdata[30]`` falling, clock slew 0, ns
   :header-rows: 1

   * - Index (pF)
     - View, late
     - Flat, index as load
     - Flat, index less 1.4 fF
   * - 0.0013972
     - 5.34547
     - 5.34889
     - 5.33534
   * - 0.0335374
     - 5.60778
     - 5.60874
     - 5.59765

The view also gives the output pin a capacitance of 0.0014 pF, which the
top's timer adds to the 20 fF load, so it reads the arc at 21.4 fF where
the flat timing has 20 fF outside the block. That puts the arc about 12 ps
late. The linear reading between the first two load indices, with the
view's 3.4 ps offset there, takes off about 4 ps, and the table's coarse
clock slew axis (0, 0.63 and 0.75 ns on the falling table) another 4 ps at
0.178 ns, which leaves the 4.2 ps seen. The clock term of the check reads the axis of the
arc's first table only, here the rising one with four points, and gives
0.5 ps where the falling table leaves about 4 ps. That was left as it is,
because mending it alone would let this row pass on the cancellation of
two errors. The view is wrong here and the tolerance stays. Writing each
output pin's capacitance as zero, or indexing the tables by the load
including the port net, would make the two consistent.

Results
-------

::

    FAIL abstract slow: code_* output max: +4.4163 against +4.4230 ns, beyond 4.3 ps
    PASS abstract fast: port slack at the top within the derived tolerance of the flat timing, 12 paths
    26 passed, 1 failed

.. list-table:: Failing rows of run 26 against this run, ps
   :header-rows: 1

   * - Row
     - Difference
     - Tolerance before (table, clock, edge)
     - Tolerance now (driver term)
   * - ss ``code_*`` output setup
     - -6.7
     - 3.6 (1.0, 0.5, 1.9)
     - 4.3 (0.7), fails
   * - ss ``reg_*`` input setup
     - +5.0
     - 3.0 (0.6, 0.0, 2.2)
     - 5.5 (2.5)
   * - ss ``reg_*`` input hold
     - -5.3
     - 3.3 (0.6, 0.0, 2.5)
     - 6.0 (2.7)
   * - ff ``reg_*`` input setup
     - +1.5
     - 1.3 (0.4, 0.0, 0.7)
     - 2.5 (1.2)
   * - ff ``reg_*`` input hold
     - -1.7
     - 1.4 (0.5, 0.0, 0.7)
     - 2.8 (1.4)

The driver term is 0.3 to 2.7 ps on the other rows. Every damaged copy of
the views still failed its own item::

    caught lef_pin_edge: exit 1
      FAIL lef signal pins: pix_tvalid on met3 at the east edge, not met3 at the west; ...
    caught liberty_arc_scaled: exit 1
      FAIL abstract slow: code_* output max: ...; pix_* output max: +1.8942 against +1.9270 ns, beyond 7.6 ps
    caught fast_view_from_slow: exit 1
      FAIL one corner a session: the fast view has nom_voltage 1.60, sky130_fd_sc_hd__ff_n40C_1v95 1.95; ...
    caught sdc_budget_moved: exit 1
      FAIL sdc func timing slow: pix_* input max +1.3601 ns against +1.4601 less 0.0000
    0 faults missed

Since the ``code_*`` row fails on the undamaged views, ``abstract slow``
fails on every copy, and the scaled arc counts as caught only through its
own ``pix_*`` row.

Not checked
-----------

The view's pin capacitance was traced on ``code_tdata[30]`` at ss only. The
other outputs and the fast corner were not traced, and the Liberty views
were not rewritten, so the fix above is untried. The layout, views and
sign-off were not rebuilt.
