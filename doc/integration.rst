Sepiolite-ENC integration notes
===============================

Sepiolite-ENC is delivered as one hardened block, ``sepiolite_enc``, for the
imager's top level. This note gives what the top level must provide and what
it receives. The ports, registers and record format are in the interface
specification.

Views
-----

``make final`` writes the hand-off views into ``build/backend/`` from a clean
checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``6_final.gds``
   * - Routed design
     - ``6_final.def``, ``6_final.odb``
   * - Netlist
     - ``views/sepiolite_enc.v``
   * - Abstract
     - ``views/sepiolite_enc.lef``
   * - Timing
     - ``views/sepiolite_enc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Parasitics
     - ``views/sepiolite_enc_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - Constraints
     - ``views/func_slow.sdc``, ``views/shift_slow.sdc``, and the same for
       ``_typical`` and ``_fast``

Each timing view is written in a session of its own, with only its corner
loaded. The views' SRAM timing rests on the macros' typical view and is an
estimate. The parasitic views hold the routed metal alone and rest on no
SRAM view. ``make check-views`` reads every view back as described under
Accuracy of the timing views, and ``make check-views-faults`` shows that it
fails on damaged views.

The SRAM views' tables end at an input slew of 0.04 ns, which no cell can
drive. The flow holds every SRAM input to 0.5 ns, the views' own default
limit. At the slow corner the routed block reaches at most 0.331 ns there,
and 0.300 ns on the address and mask pins (run 19), against 0.476 ns before
that limit was set (run 18). The macros' delays and checks at these pins are
therefore extrapolated to about eight times the tables' range.

Placement at the top level
--------------------------

The block is a 2:1 rectangle, wide east to west. The pixel port's pins are
on the west edge and the coded stream's on the east edge, both within the
central band; the register port, clocks, resets and test pins are in the gap
of the south macro row. Signals use met1 to met4 only. The supplies ``VDD``
and ``VSS`` are the block's met5 straps, which run east to west at the
chip's pitch of 27.2 um, 1.6 um wide, offset 13.6 um from the die's south
edge, so the chip's met5 grid lands on them when the block sits on that
grid. The static drop inside the block is held to the block's own share of
the 2% limit, and the top level's drop adds to it.

Clocks and resets
-----------------

``clk`` runs at 80 MHz and ``hk_clk`` at 25 MHz, asynchronous to each other.
Both resets are asserted asynchronously and released inside the block, each
synchronously to its own clock; either may be asserted alone. In scan shift
both clocks run at 20 MHz, ``test_mode`` and ``scan_en`` are 1 and both
resets must be held high.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``clk``
     - 8.1 ns
     - 8.1 ns
   * - ``code_*``
     - ``clk``
     - 5.6 ns
     - 5.6 ns
   * - ``reg_*``
     - ``hk_clk``
     - 16 ns
     - 16 ns
   * - every port in shift
     - both
     - 20 ns
     - 20 ns

Budgets count from the mean clock arrival at the block's registers.
``code_tready`` is the one input that drives logic before a flop, the output
register's load enable. In functional mode ``scan_in`` and ``scan_out`` are
not observed.

Timing at the top level
-----------------------

The constraint views hold every value as a number, with no procedure or
variable, and each names its mode and corner in its first line. The port
budgets count from the mean clock arrival at the block's registers, so each
view adds that corner's arrival at a register near the mean to the budgets:
the late arrival to input maximum and output minimum delays, and the early
arrival to the others. The clocks are propagated. A parent design reads the
view of the corner that it times.

.. list-table:: Clock arrival that the budgets count from, from the clock port driven by ``sky130_fd_sc_hd__buf_4`` (run 16)
   :header-rows: 1

   * - Clock
     - Corner
     - Early (ns)
     - Late (ns)
   * - ``clk``
     - ss_100C_1v60
     - 4.175
     - 4.615
   * - ``clk``
     - tt_025C_1v80
     - 2.286
     - 2.527
   * - ``clk``
     - ff_n40C_1v95
     - 1.523
     - 1.683
   * - ``hk_clk``
     - ss_100C_1v60
     - 1.171
     - 1.295
   * - ``hk_clk``
     - tt_025C_1v80
     - 0.630
     - 0.697
   * - ``hk_clk``
     - ff_n40C_1v95
     - 0.420
     - 0.464

A top level that holds the block as a macro reads its LEF and the Liberty
view of each corner, and times the block's pins with the block's constraint
view of that corner, less the derates on the SRAM library cells, which the
top does not hold. The Liberty views' clock-to-output arcs carry no on-chip
variation, while their setup and hold arcs already carry the block's
derates. The top level must therefore derate the block's cell delays as its
own, 0.95 early and 1.05 late, as the constraint views do. Without that
derate the output paths read about 0.3 ns more setup and hold slack at
ss_100C_1v60 than the flat timing (run 16).

Sign-off credits an output path with the clock tree pessimism that its
launching register shares with the budget's reference register. A
constraint view with plain numbers has no reference register, so its output
paths read that credit less, up to 0.18 ns at ss_100C_1v60 and 0.05 ns at
ff_n40C_1v95. Input paths, which get no credit, and each mode's worst slack
at ss_100C_1v60 are equal under both (run 16).

No path from or to the pixel, coded-stream or register ports passes an SRAM
(run 16), so their arcs in the Liberty views rest on no SRAM view. The
``minimum_period`` of ``clk`` in the views (11.60 ns at ss_100C_1v60) covers
the internal paths, which include the SRAMs, and is an estimate, as is the
worst hold slack at ss_100C_1v60 (0.468 ns), whose path ends at an SRAM
address pin.

Accuracy of the timing views
----------------------------

``make check-views`` times the worst port path of each interface and
direction at a top level of one instance, with the LEF and the slow and fast
Liberty views, and compares its slack with the flat timing of the routed
block under the constraint view of the same corner. Both then see the same
budgets, drivers, loads and derates, and neither has a common-path credit.
Three effects separate them, and the tolerance of each path is their sum and
0.2 ps for the rounding of the reported slacks.

Table interpolation
   The timer interpolates linearly between index points *a* and *b*, which
   misses a smooth curve by at most ``|f''| (x - a)(b - x) / 2`` at *x*. The
   second derivative is taken from the table's second differences next to
   the point. Setup and hold tables count on both slew axes,
   clock-to-output tables on the load axis.

Clock latency
   Every arc from a clock pin holds the block's clock latency. The
   clock-to-output tables index the clock pin's slew at three points only
   (0, 0.63 and 0.75 ns at ss_100C_1v60), the clock tree arcs at seven. The
   latency's departure from a straight line between the three points, read
   from the clock tree arc, is the error that the coarse axis leaves in the
   clock-to-output arcs.

Port edges
   At the top level a port's driver sees the block's pin capacitance as one
   load. In the flat timing the port net's resistance shields part of it,
   and the edge is slightly faster (4 ps on ``clk`` at ss_100C_1v60). The
   difference of the slews times the slope of the arc, or of the clock
   latency, against that slew is the third term.

.. list-table:: Top level against flat timing, worst port path of each interface (run 16)
   :header-rows: 1

   * - Corner
     - Paths
     - Differences (ps)
     - Tolerances (ps)
     - Smallest margin (ps)
   * - ss_100C_1v60
     - 12
     - -5.1 to +2.6
     - 2.8 to 8.7
     - 0.2 (``code_tready``, setup and hold)
   * - ff_n40C_1v95
     - 12
     - -1.2 to +0.7
     - 1.0 to 5.8
     - 0.5 (``reg_wdata``, hold)

Source rate
-----------

To sustain 20 Mpixel/s the readout must deliver each tile's 1,024 beats
within 3,165 ``clk`` cycles of the tile's first beat. The interface
specification gives the derivation.

Scan
----

Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in ``clk`` and
``scan_in[8]`` to ``scan_out[8]`` in ``hk_clk``. The stitching step reports
each chain's length in the layout log.
