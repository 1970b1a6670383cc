Run 41: the late clock-to-output offset traced to the model's reduced tables
============================================================================

A clean build of 10c79f6 with ``make final`` at four threads took 4 minutes
10 seconds, and ``make check-views`` then passed with 27 items and none
failed. Its smallest margin is 0.5 ps, on the fast corner's ``code_*``
input hold. The view sessions report a worst slack of +0.93 ns for setup at
ss_100C_1v60 and +0.05 ns for hold at ff_n40C_1v95. The written models
carry the offset of run 28: their late clock-to-output tables read 0.0 to
9.9 ps above the flat timing at ss_100C_1v60, 0.0 to 2.7 ps at
tt_025C_1v80 and 0.3 to 2.1 ps at ff_n40C_1v95.

The experiments ran in scratch sessions set up as the view session, on this
build's routed block and the view's parasitics of the corner. Each session
removed the derates and the outside load, timed every output flat from a
clock slew of 0, wrote a model in that state and read each table at a clock
slew of 0 and the pin's own capacitance. The flat arrivals equal the view's
anchors, and the models agree with the view's to 0.15 ps, since they read
the parasitics back from the view's file instead of extracting anew.

Ruled out
---------

The suspected settings leave the offset as it was, and only ideal clocks
reduce it. The tables at ss, model less flat timing:

.. list-table:: Late offsets at ss_100C_1v60 by session change, ps
   :header-rows: 1

   * - Change before ``write_timing_model``
     - Late tables
     - Early tables
   * - None (derates of the constraints, 20 fF on each output)
     - 0.0 to +9.9
     - -1.3 to -0.1
   * - ``unset_timing_derate``
     - 0.0 to +9.9
     - -1.3 to -0.1
   * - ``set_load 0`` on every output
     - 0.0 to +9.9
     - -1.3 to -0.1
   * - ``sta_crpr_enabled`` 0
     - 0.0 to +9.9
     - -1.3 to -0.1
   * - Clock ports at 0.63 ns, read at that row
     - 0.0 to +9.9
     - -1.3 to -0.1
   * - Clock pins of the 68 output registers held at 0, and at 0.3 ns
     - 0.0 to +9.9, 0.0 to +10.1
     - -1.3 to -0.1
   * - Coupling capacitance of the parasitics scaled by 0
     - 0.0 to +9.7
     - -1.3 to -0.2
   * - Ideal clocks
     - 0.0 to +1.5
     - -0.3 to 0.0

The derates, the outside load, the common-path credit and the clock port's
slew change no offset by more than 0.01 ps in any table, so the writer sets
the first two aside and agrees with the timer on the other two. The
register clock slews and the coupling change the delays themselves, and
single tables by up to 2.1 ps, but not the range. With the derates off, the
late and early flat paths of every output are the same path, and the
rising and falling tables of a pin both hang from the rising clock edge.
The rows of every table step with the clock slew as the
``max_clock_tree_path`` arc does, to 0.02 ps (0.27116 ns from 0 to 0.63 ns
on ``clk``), so the tables are measured through the same tree from the
clock port. Removing every input delay left all 272 flat arrivals as they
were.

Cause
-----

With ideal clocks the offsets fall to 1.5 ps, and an ideal latency on
``clk`` brings them back in steps, although the flat timing moves by the
latency alone. Each step is a load index point leaving the table:

.. list-table:: ``code_tdata[0]`` falling, ideal clock, late table at the pin's 2.03 fF less flat timing
   :header-rows: 1

   * - ``clk`` latency (ns)
     - Load points after the first (pF)
     - Offset (ps)
   * - 0 to 0.5
     - 0.0041, 0.0117, 0.0960, 0.2747
     - 0.00
   * - 0.75
     - 0.0041, 0.0335, 0.0960, 0.2747
     - 1.96
   * - 1.0 to 2.75
     - 0.0117, 0.0960, 0.2747
     - 2.27
   * - 3.0 to 4.0
     - 0.0335, 0.0960, 0.2747
     - 4.32
   * - 4.25 to 8.0
     - 0.0960, 0.2747
     - 5.48

The model writer thins the axes of each clock-to-output table. The load
axis starts at the pin capacitance and keeps a subset of the driver's load
points, and the clock slew axis keeps a subset of the seven slews of the
clock tree arc. It then raises the late table by the largest amount that
linear interpolation between the kept points falls short of the delay at a
dropped point, and lowers the early table by the largest amount that it
exceeds it, so that the late table bounds the delay from above and the
early table from below. On ``code_tdata[0]`` at a latency of 0.75 ns the
dropped point at 11.7 fF reads 1.96 ps low from the points at 4.1 and
33.5 fF, which is the step above. At no latency the dropped point at
33.5 fF reads 0.28 ps high, and the early table sits 0.28 ps low. Every
step of the sweep falls where the miss at the newly dropped point comes
under 0.1% of the table's value, so the writer's tolerance grows with the
delay, clock latency included. That is why the offset is largest at ss and
why it is the same at every index point of one table.

The ``clk`` tables keep clock slews of 0, 0.63 and 0.75 ns. The straight
line from 0 to 0.63 ns passes 4.83 ps below the ``max_clock_tree_path`` arc
at 0.224 ns, and every late ``clk`` table at ss carries those 4.83 ps plus
its own load share. The ``hk_clk`` tables keep 0.224 ns as well and have no
slew share on the late side. On the early side the line lies above the arc
near the origin, by 0.15 ps on ``clk`` and 1.11 ps on ``hk_clk``.

Each output was timed flat at every load point of its driver, and the bound
was worked out from the kept points of each table and the full axes:

::

    ss   late:  136 tables, offset -0.00 to +9.93 ps, bound +0.00 to +9.93 ps, offset less bound -0.27 to +0.03 ps
    ss   early: 136 tables, offset -1.34 to -0.14 ps, bound -1.34 to -0.15 ps, offset less bound -0.01 to +0.01 ps
    tt   late:  136 tables, offset -0.00 to +2.73 ps, bound +0.00 to +2.72 ps, offset less bound -0.19 to +0.02 ps
    tt   early: 136 tables, offset -0.52 to -0.50 ps, bound -0.52 to -0.51 ps, offset less bound -0.01 to +0.01 ps
    ff   late:  136 tables, offset +0.35 to +2.13 ps, bound +0.35 to +2.13 ps, offset less bound -0.01 to +0.01 ps
    ff   early: 136 tables, offset -0.54 to -0.03 ps, bound -0.53 to -0.04 ps, offset less bound -0.02 to +0.01 ps

Two of the ss tables, with the bound split by axis::

    max code_tdata[7]  clk    fall bound +9.93 (slew +4.83, load +5.10) offset +9.93
    max reg_rdata[6]   hk_clk rise bound +2.52 (slew +0.00, load +2.52) offset +2.52

The largest difference is on ``pix_tready`` falling, whose load share the
sweep puts at 0.27 ps where the offset leaves none. Its port net carries
18 fF of its own, the most of any output, and it was not traced further.

The anchoring
-------------

The shift of ``scripts/liberty_anchor.py`` is therefore the negative of the
bound, table by table. An anchored table is exact at its anchor point and
is the plain interpolation between the kept points elsewhere, so it reads
below the flat timing at dropped points, where the written model never
does. Compared with flat timings at the same clock slew and load:

.. list-table:: Late tables at ss_100C_1v60 less flat timing, 136 tables, ps
   :header-rows: 1

   * - Read at
     - Written model
     - Anchored view
   * - Clock slew 0, pin capacitance
     - 0.0 to +9.9
     - 0.0 to 0.0
   * - Clock slew 0.224 ns, pin capacitance
     - 0.0 to +5.1
     - -4.8 to 0.0
   * - Clock slew 0, pin capacitance and 20 fF
     - -0.2 to +7.0
     - -4.4 to +0.1

The misses on the slew axis are what the check's clock latency term counts
from the clock tree arc, and those on the load axis are what its table term
estimates from the curvature of the kept points. Every row of this build
passed with them.

No change was made. ``write_timing_model`` takes only ``-scene``,
``-library_name``, ``-cell_name`` and ``-corner``, and neither six report
digits, a time unit of 1 ps nor a 0.3 ns transition limit on the clock
ports changed a table. ``flow/7_views.tcl`` stays as it is, and the anchor
shifts of this build stay those of the view sessions::

    sepiolite_enc_slow.lib: 272 clock-to-output tables anchored, late ones moved by -9.9 to +0.0 ps, the largest move -9.9 ps (code_tdata[7] clk fall max)
    sepiolite_enc_typical.lib: 272 clock-to-output tables anchored, late ones moved by -2.7 to +0.0 ps, the largest move -2.7 ps (code_tdata[22] clk fall max)
    sepiolite_enc_fast.lib: 272 clock-to-output tables anchored, late ones moved by -2.1 to -0.3 ps, the largest move -2.1 ps (code_tdata[22] clk fall max)

The check's smallest margins on this build, tolerance less the absolute
difference:

.. list-table:: Smallest margins of ``make check-views``, ps
   :header-rows: 1

   * - Row
     - Difference
     - Tolerance
     - Margin
   * - ff ``code_*`` input hold
     - -0.7
     - 1.2
     - 0.5
   * - ff ``pix_*`` output setup
     - -0.8
     - 1.4
     - 0.6
   * - ss ``reg_*`` output setup
     - -3.2
     - 3.9
     - 0.7

Not checked
-----------

The 0.1% tolerance is read off the steps of one output's load axis and fits
the clock slew axes, but the writer does not state it. The slew share takes
the ``max_clock_tree_path`` arc for the latency of every register, and the
load share takes the flat timing with the load set on the port, through the
port net's resistance. The bound agreed with the offsets within 0.3 ps
regardless. Only the functional constraints were used, ``make
check-views-faults`` was not run again since no view changed, and the
layout was not signed off.
