Run 56: hand-off views of two speed grades
==========================================

The block's views now serve two grades of one layout. On a build of commit
25929da (the 10 ns layout before its pixel-port work), the timing views were
written twice in scratch sessions, once from the 12.5 ns and once from the
10 ns constraints, to find whether they depend on the period. The two
sessions did see different periods, with worst setup slacks of +2.42 ns and
-0.08 ns. The slow and fast timing models, the views made from them and the
anchors were equal byte for byte. The typical view differed in one value,
the last printed digit of a ``clk`` minimum pulse width (1.16395 against
1.16396 ns). ``minimum_period`` at ss read 10.080 ns from both, the period
less the worst slack. One set of timing views therefore serves both grades,
and ``make views`` writes them once, from the constraints to which the
layout is closed. The constraint views are written for each grade, in
``views/`` at 12.5 ns and in ``views/f100/`` at 10 ns, and differ in the
title, the ``create_clock`` line and the three ``set_max_delay`` bounds.

``make check-views`` now reads the views back for each grade against its
own source constraints and limits, and fails if either grade fails. A new
item holds each constraint view's clock periods to its grade's limits, since
the port budgets, which are equal in both grades, would not catch one
grade's view read with the other's limits. The port rows now read each edge
of a port on its own. Before, only the worse edge was read, and a damaged
copy that made the rising ``pix_tready`` arc 1% long passed the check,
because on the 10 ns layout the falling arc sets the worst path. The damaged
copy was left as it was.

Results on the same build: 28 of 28 items passed at each grade, with the
same difference and tolerance on every path at both.

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Differences (ps)
     - Tolerances (ps)
     - Smallest margin
   * - ss_100C_1v60
     - 24
     - -3.8 to +3.2
     - 3.1 to 14.6
     - 1.2 ps (``reg_*`` input setup, falling)
   * - ff_n40C_1v95
     - 24
     - -0.8 to +0.9
     - 1.2 to 6.6
     - 0.5 ps (``code_*`` input setup)

``make check-views-faults`` caught all seven damaged copies, two of them new
ones in ``views/f100/`` (a pixel budget moved, and the 80 MHz view in place
of the 100 MHz one). No tolerance was widened. The Liberty comparison was
made once and is not repeated by any build; after it, only the 80 MHz
grade's check, which reads the 10 ns timing views against 12.5 ns flat
timing, keeps testing that the views serve both grades. The ECO variant's
views are built by ``make eco`` and not read back.
