Run 17: frozen outline and a guide for the pixel port
=====================================================

The floorplan step now takes the die (3,148.24 by 1,585.76 um) and the
margins from the settings and makes the core the die less the margins,
3,128.00 by 1,564.00 um, the outline that the netlist of the day gave at RTL
freeze. On the netlist of 21,017 cells it reports the formula's figure
beside that outline, and the grid step the figure with taps::

   floorplan: cells 323683 um2 (7030 flops at scan area), macros 1919686 um2
   floorplan: die 3148.24 x 1585.76 um (frozen), core 3128.00 x 1564.00 um, 575 rows of 6800 sites
   floorplan: utilization 45.86% by the formula, against 46% in the specification
   grid: utilization 46.80% with taps

The floorplan check now fails when the die differs from the frozen outline
or from the setting, when the margins differ, and when the formula's figure
leaves 45.61 to 46.07%, the band in which a 2:1 outline sized to 46% keeps
the die within the specification's 4.95 to 5.00 mm2. It was run on three bad
inputs, and failed on each with exit code 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Settings with a die 5% too small in area (3,069.58 by 1,544.96 um)
     - ``settings`` and ``outline`` fail
   * - The placed DEF with that die
     - ``outline`` fails (margins 10.12, 10.88, -68.54, -29.92 um)
   * - The placed DEF with every ``sdfxtp_1`` and ``sdfrtp_1`` at its
       ``_4`` size
     - ``utilization`` fails at 46.13%

::

   FAIL settings: die_width 3069.58 (not 3148.24); die_height 1544.96 (not 1585.76)
   FAIL utilization: 46.13% by the floorplan formula (45.61 to 46.07% keeps a 46% outline within 4.95 to 5.00 mm2); ...

The floorplan step with the smaller die stops before the check, since the
macro rows then leave an east strip of 19.3 um, under the 80 um minimum.

Guides
------

Before the guide the pixel receiver sat between 670 and 1,440 um from the
west edge, partly in the south pin gap, and the west strip that the
floorplan keeps for it was empty in the picture. Every pixel input crossed
1.1 mm to its first flop. Guides in the west strip were placed with three
seeds each (``-random_seed`` 1 to 3, seed 1 being the flow's own), and
measured on the placed design with the flow's estimated parasitics by the
script that ``make port-paths`` now runs. The row "port registers" holds the 17 flops that
``pix_*`` reaches first and the ``pix_tready`` flop. These runs already
had the SRAM input limit of run 19.

.. list-table::
   :header-rows: 1

   * - Guide
     - HPWL (m)
     - Worst slack (ns)
     - Pixel inputs (ns)
     - ``pix_tready`` (ns)
     - Longest pixel path (um)
   * - none
     - 1.111, 1.119, 1.135
     - +0.15, +0.08, +0.46
     - +2.31, +2.31, +2.30
     - +1.92, +1.80, +1.91
     - 1,112, 1,092, 1,111
   * - port registers
     - 1.112, 1.103, 1.114
     - +0.51, +0.15, +0.33
     - +2.90, +2.91, +2.92
     - +2.39, +2.38, +2.38
     - 253, 268, 251
   * - whole receiver
     - 1.187, 1.193, 1.181
     - +0.60, +0.21, +0.43
     - +2.82, +2.94, +2.95
     - +2.21, +2.27, +2.26
     - 253, 223, 230
   * - receiver and row lifting
     - 1.245, 1.240, 1.235
     - +0.15, -0.13, +0.35
     - +2.84, +2.95, +2.83
     - +2.28, +2.24, +2.25
     - 194, 208, 192
   * - whole receiver, output FIFO in the east strip
     - 1.226, 1.222, 1.224
     - +0.10, +0.17, +0.39
     - +2.93, +2.95, +2.94
     - +2.15, +2.25, +2.24
     - 227, 223, 223
   * - whole receiver, register file in the pin gap
     - 1.193, 1.183, 1.203
     - +0.25, +0.55, +0.10
     - +2.95, +2.95, +2.95
     - +2.29, +2.19, +2.22
     - 211, 229, 219

The whole receiver costs 6% of wire length, since its outputs run to the
row lifting and its counters and configuration to the register file, which
it drew off its pins (register paths of 460 to 650 um, against 160). Adding
the row lifting cost about 10%. The output stage and the register file are
already at their pins without a guide, and their guides only mended what
the whole-receiver guide had moved.

Before and after, with seed 1: the flow without a guide, and with the kept
one, whose placement is also that of run 19 (``3_place.ports.rpt``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Slack before (ns)
     - Slack after (ns)
     - Longest path before (um)
     - Longest path after (um)
   * - ``pix_*`` inputs
     - +2.310
     - +2.897
     - 1,112
     - 253
   * - ``pix_tready``
     - +1.916
     - +2.394
     - 1,145
     - 257
   * - ``code_tready``
     - +2.635
     - +2.653
     - 190
     - 199
   * - ``code_*`` outputs
     - +4.828
     - +4.843
     - 119
     - 128
   * - ``reg_*`` inputs
     - +22.666
     - +22.683
     - 164
     - 160
   * - ``reg_*`` outputs
     - +22.049
     - +22.021
     - 141
     - 148

The output FIFO stands at a mean x of 2,837 um before and 2,826 um after,
and the register file at 1,420 um, in the pin gap. In the picture after,
the 17 flops stand at the strip's east edge, 200 to 240 um from the west
edge and level with the pixel pins (550 to 573 um up), and the rest of the
layout is as before.

Seed 1 of the first three guides was also routed. The pixel inputs then get
a delay cell each from hold repair, because the port registers now stand at
the pins, their clock arrives after the mean arrival at the fast corner,
and the minimum input delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Guide, routed
     - Wire (m)
     - Worst slack (ns)
     - Pixel inputs (ns)
     - ``pix_tready`` (ns)
   * - none
     - 1.588
     - +0.89
     - +1.99
     - +1.58
   * - port registers
     - 1.598
     - +0.99
     - +1.50
     - +1.92
   * - whole receiver
     - 1.680
     - +0.86
     - +1.26
     - +1.82

::

   fast corner, pixel input with the guide
      0.157    1.670 ^ hold8310/X (sky130_fd_sc_hd__dlygate4sd2_1)
            0.150   slack (MET)
   slow corner
      1.261   13.920 v hold8318/X (sky130_fd_sc_hd__dlygate4sd3_1)
            1.501   slack (MET)

The port-register guide is kept: it gains 0.6 and 0.5 ns at placement at no
cost in wire length or worst slack, keeps the port registers at the pins as
the netlist changes, and after routing leaves the worst pixel-port slack
within 0.1 ns of the layout without it. Routed slack here is from the flow's
own extraction at the slow corner, not from sign-off. Only one seed was
routed, and the other guides were not taken to sign-off.
