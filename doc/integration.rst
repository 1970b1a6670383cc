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
   * - Timing, functional mode
     - ``views/sepiolite_enc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Timing, scan shift
     - ``views/sepiolite_enc_shift_slow.lib``, ``_shift_typical.lib``,
       ``_shift_fast.lib``
   * - Parasitics
     - ``views/sepiolite_enc_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - Constraints, 80 MHz
     - ``views/func_slow.sdc``, ``views/shift_slow.sdc``, and the same for
       ``_typical`` and ``_fast``
   * - Constraints, 100 MHz
     - ``views/f100/func_slow.sdc``, ``views/f100/shift_slow.sdc``, and the
       same for ``_typical`` and ``_fast``

The block has two speed grades on one layout, 80 MHz (``clk`` at 12.5 ns)
and 100 MHz (10 ns). The grades share every view but the constraints:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Abstract, netlist, timing and parasitics
     - Constraints
   * - 80 MHz
     - 12.5 ns
     - ``views/sepiolite_enc.*``
     - ``views/func_CORNER.sdc``, ``views/shift_CORNER.sdc``
   * - 100 MHz
     - 10 ns
     - ``views/sepiolite_enc.*``
     - ``views/f100/func_CORNER.sdc``, ``views/f100/shift_CORNER.sdc``

The timing views are written once, from the 100 MHz constraints at which the
layout is closed, and serve both grades because the timing model does not
depend on the clock period. Its arcs are the delays and checks of the port
paths and the clock tree, and its ``minimum_period`` is the period less the
worst setup slack. In run 56, on a build of 25929da, the views were written from the
12.5 ns and the 10 ns constraints. The slow and fast views were equal byte
for byte, and the typical view differed in one value, in the last printed
digit of a ``clk`` pulse-width entry (1.16395 against 1.16396 ns). The
``minimum_period`` of ``clk`` read 10.080 ns at ss_100C_1v60 from both,
while the two sessions' worst setup slacks were +2.42 and -0.08 ns.

Each mode has timing views of its own. The functional views are written
under the functional constraints, which hold ``scan_en`` and ``test_mode``
at 0 and cut the scan ports, so they carry no scan arc. The shift views are
written under the shift constraints, with ``test_mode`` at 1 and
``scan_en`` free, and carry the arcs of every port that shift times, the
scan ports and ``scan_en`` among them. A top level times each mode with that
mode's timing view and constraint view:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Timing view
     - Constraints, 80 MHz
     - Constraints, 100 MHz
   * - ``func``
     - ss, tt, ff
     - ``sepiolite_enc_CORNER.lib``
     - ``func_CORNER.sdc``
     - ``f100/func_CORNER.sdc``
   * - ``shift``
     - ss, tt, ff
     - ``sepiolite_enc_shift_CORNER.lib``
     - ``shift_CORNER.sdc``
     - ``f100/shift_CORNER.sdc``

CORNER is ``slow`` (ss_100C_1v60), ``typical`` (tt_025C_1v80) or ``fast``
(ff_n40C_1v95). One shift view a corner serves both grades, because the
grades' shift constraints differ only in the bound on the crossings inside
the block, which no arc of the model holds. A port that a mode leaves
untimed (``test_mode`` in both, the scan ports and ``scan_en`` in
``func``) is listed by ``make check-views-top`` with the constraint line that
cuts it.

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

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make eco`` writes the views of release 2.1 into
``build/eco/revision_2_1/backend/``, under the same names as the views of the
2.0 base in ``build/backend/``. Against the 2.0 views of the same build, as
``make eco-views-diff`` lists them on the build of runs 79 to 82:

.. list-table::
   :header-rows: 1

   * - View
     - Against 2.0
     - Why
   * - Abstract, constraints of both grades
     - equal
     - pins, outline and the tree's arrivals are unchanged
   * - Netlist
     - 4 lines
     - the ``HI`` and ``LO`` pins of ``u_reg_file.g_revision[1]`` and
       ``[2]`` swap their nets
   * - Timing
     - 2 or 3 values a corner
     - ``minimum_period`` of ``hk_clk``, 0.6 ps lower at ss, and one
       rounded entry of its ``max_clock_tree_path``
   * - Parasitics
     - 217 to 245 lines a corner
     - the two rerouted nets and the coupling of their neighbours
   * - GDS
     - differs
     - the rerouted wires

A top level that holds the 2.0 views therefore swaps in the 2.1 views with
no change to its floorplan, routing or constraints, and reads ``ID`` to tell
which release it holds.

Placement at the top level
--------------------------

The block is a 2:1 rectangle of 3,148.24 by 1,585.76 um, wide east to west.
The pixel port's pins are on the west edge and the coded stream's on the
east edge, both within the central band; the register port, clocks, resets
and test pins are in the gap of the south macro row. Signals use met1 to
met4 only. The abstract obstructs every layer up to met5 over the whole
outline, so the top level routes no signal across the block.

Supply straps
~~~~~~~~~~~~~

The supplies ``VDD`` and ``VSS`` are the block's met5 straps, which run
the full width of the block east to west. In the routed DEF of run 26 they
lie as follows, measured from the die's south edge:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres
   * - ``VSS``
     - 58
     - 1.6 um
     - 13.6 um plus multiples of 27.2 um, up to 1,564.0 um
   * - ``VDD``
     - 57
     - 1.6 um
     - 27.2 um plus multiples of 27.2 um, up to 1,550.4 um

The chip's met5 grid has the same pitch and width, so its straps land on the
block's when the block's south edge lies 13.6 um below the centre of a chip
``VSS`` strap. For a chip grid that also starts with ``VSS`` at 13.6 um,
that is on a multiple of 27.2 um from the grid's origin. Any east to west
position serves. The block may be mirrored east to west (``FN``) but not
north to south, because the 1,585.76 um height is no multiple of 27.2 um and
a flipped block would put its straps 8.16 um off the grid.

Pins
~~~~

Every signal pin is a single rectangle on the die edge: 0.8 by 0.3 um on
met3 on the west and east edges, and 0.14 by 0.485 um on met2 on the south
edge. The table gives each pin's centre in the block's coordinates, with
the origin at the die's south-west corner. It is written from the routed DEF
by ``make integration-tables``, which rewrites the tables of this section
and of Port budgets, and this copy comes from run 43. The pins are placed
from the netlist within their ranges, so their order changed in release 1.2
and can change in any release that is built again. A metal-only release
keeps them where they are.

.. generated pin table

.. csv-table:: Signal pins, by edge and position along it
   :header: Pin, Direction, Edge, Layer, x (um), y (um)
   :widths: 30, 12, 10, 10, 14, 14

   ``pix_tdata[15]``, input, west, met3, 0.40, 549.78
   ``pix_tdata[14]``, input, west, met3, 0.40, 551.14
   ``pix_tdata[13]``, input, west, met3, 0.40, 552.50
   ``pix_tlast``, input, west, met3, 0.40, 555.22
   ``pix_tuser``, input, west, met3, 0.40, 563.38
   ``pix_tready``, output, west, met3, 0.40, 566.10
   ``pix_tvalid``, input, west, met3, 0.40, 570.18
   ``pix_tdata[9]``, input, west, met3, 0.40, 571.54
   ``pix_tdata[11]``, input, west, met3, 0.40, 575.62
   ``pix_tdata[10]``, input, west, met3, 0.40, 579.70
   ``pix_tdata[8]``, input, west, met3, 0.40, 582.42
   ``pix_tdata[2]``, input, west, met3, 0.40, 583.78
   ``pix_tdata[3]``, input, west, met3, 0.40, 590.58
   ``pix_tdata[6]``, input, west, met3, 0.40, 591.94
   ``pix_tdata[1]``, input, west, met3, 0.40, 598.74
   ``pix_tdata[5]``, input, west, met3, 0.40, 601.46
   ``pix_tdata[0]``, input, west, met3, 0.40, 602.82
   ``pix_tdata[4]``, input, west, met3, 0.40, 604.18
   ``pix_tdata[7]``, input, west, met3, 0.40, 605.54
   ``pix_tdata[12]``, input, west, met3, 0.40, 983.62
   ``code_tdata[0]``, output, east, met3, 3147.84, 549.78
   ``code_tdata[10]``, output, east, met3, 3147.84, 551.14
   ``code_tdata[11]``, output, east, met3, 3147.84, 552.50
   ``code_tdata[12]``, output, east, met3, 3147.84, 553.86
   ``code_tdata[13]``, output, east, met3, 3147.84, 555.22
   ``code_tdata[14]``, output, east, met3, 3147.84, 556.58
   ``code_tdata[15]``, output, east, met3, 3147.84, 557.94
   ``code_tdata[16]``, output, east, met3, 3147.84, 559.30
   ``code_tdata[17]``, output, east, met3, 3147.84, 560.66
   ``code_tdata[18]``, output, east, met3, 3147.84, 562.02
   ``code_tdata[19]``, output, east, met3, 3147.84, 563.38
   ``code_tdata[1]``, output, east, met3, 3147.84, 564.74
   ``code_tdata[20]``, output, east, met3, 3147.84, 566.10
   ``code_tdata[21]``, output, east, met3, 3147.84, 567.46
   ``code_tdata[22]``, output, east, met3, 3147.84, 568.82
   ``code_tdata[23]``, output, east, met3, 3147.84, 570.18
   ``code_tdata[24]``, output, east, met3, 3147.84, 571.54
   ``code_tdata[25]``, output, east, met3, 3147.84, 572.90
   ``code_tdata[26]``, output, east, met3, 3147.84, 574.26
   ``code_tdata[27]``, output, east, met3, 3147.84, 575.62
   ``code_tdata[28]``, output, east, met3, 3147.84, 576.98
   ``code_tdata[29]``, output, east, met3, 3147.84, 578.34
   ``code_tdata[2]``, output, east, met3, 3147.84, 579.70
   ``code_tdata[30]``, output, east, met3, 3147.84, 581.06
   ``code_tdata[31]``, output, east, met3, 3147.84, 582.42
   ``code_tdata[3]``, output, east, met3, 3147.84, 583.78
   ``code_tdata[4]``, output, east, met3, 3147.84, 585.14
   ``code_tdata[5]``, output, east, met3, 3147.84, 586.50
   ``code_tdata[6]``, output, east, met3, 3147.84, 587.86
   ``code_tdata[7]``, output, east, met3, 3147.84, 589.22
   ``code_tdata[8]``, output, east, met3, 3147.84, 590.58
   ``code_tdata[9]``, output, east, met3, 3147.84, 591.94
   ``code_tlast``, output, east, met3, 3147.84, 593.30
   ``code_tready``, input, east, met3, 3147.84, 594.66
   ``code_tvalid``, output, east, met3, 3147.84, 596.02
   ``reg_wdata[10]``, input, south, met2, 1291.91, 0.2425
   ``reg_wdata[11]``, input, south, met2, 1292.83, 0.2425
   ``reg_wdata[12]``, input, south, met2, 1293.75, 0.2425
   ``test_mode``, input, south, met2, 1294.67, 0.2425
   ``reg_wdata[13]``, input, south, met2, 1295.59, 0.2425
   ``reg_wdata[14]``, input, south, met2, 1296.51, 0.2425
   ``reg_wdata[15]``, input, south, met2, 1297.43, 0.2425
   ``reg_wdata[16]``, input, south, met2, 1298.35, 0.2425
   ``reg_wdata[17]``, input, south, met2, 1299.27, 0.2425
   ``reg_wdata[18]``, input, south, met2, 1300.19, 0.2425
   ``reg_wdata[19]``, input, south, met2, 1301.11, 0.2425
   ``reg_wdata[20]``, input, south, met2, 1302.03, 0.2425
   ``reg_wdata[21]``, input, south, met2, 1302.95, 0.2425
   ``reg_wdata[22]``, input, south, met2, 1303.87, 0.2425
   ``reg_wdata[23]``, input, south, met2, 1304.79, 0.2425
   ``reg_wdata[24]``, input, south, met2, 1305.71, 0.2425
   ``reg_wdata[25]``, input, south, met2, 1306.63, 0.2425
   ``reg_wdata[26]``, input, south, met2, 1307.55, 0.2425
   ``reg_wdata[27]``, input, south, met2, 1308.47, 0.2425
   ``reg_wdata[28]``, input, south, met2, 1309.39, 0.2425
   ``reg_wdata[29]``, input, south, met2, 1310.31, 0.2425
   ``reg_wdata[30]``, input, south, met2, 1311.23, 0.2425
   ``reg_wdata[31]``, input, south, met2, 1312.15, 0.2425
   ``reg_wdata[6]``, input, south, met2, 1313.07, 0.2425
   ``rst_n``, input, south, met2, 1313.99, 0.2425
   ``reg_wdata[7]``, input, south, met2, 1314.91, 0.2425
   ``reg_wdata[8]``, input, south, met2, 1315.83, 0.2425
   ``reg_wdata[9]``, input, south, met2, 1316.75, 0.2425
   ``scan_in[0]``, input, south, met2, 1317.67, 0.2425
   ``scan_in[1]``, input, south, met2, 1318.59, 0.2425
   ``scan_in[2]``, input, south, met2, 1319.51, 0.2425
   ``scan_out[0]``, output, south, met2, 1397.71, 0.2425
   ``scan_out[1]``, output, south, met2, 1398.63, 0.2425
   ``scan_out[2]``, output, south, met2, 1399.55, 0.2425
   ``scan_out[3]``, output, south, met2, 1400.47, 0.2425
   ``scan_out[4]``, output, south, met2, 1401.39, 0.2425
   ``scan_out[5]``, output, south, met2, 1402.31, 0.2425
   ``scan_out[6]``, output, south, met2, 1403.23, 0.2425
   ``scan_out[7]``, output, south, met2, 1404.15, 0.2425
   ``scan_out[8]``, output, south, met2, 1405.07, 0.2425
   ``reg_addr[5]``, input, south, met2, 1409.67, 0.2425
   ``reg_addr[4]``, input, south, met2, 1410.59, 0.2425
   ``hk_rst_n``, input, south, met2, 1413.35, 0.2425
   ``reg_req``, input, south, met2, 1414.27, 0.2425
   ``hk_clk``, input, south, met2, 1415.19, 0.2425
   ``reg_wdata[4]``, input, south, met2, 1416.11, 0.2425
   ``reg_we``, input, south, met2, 1417.03, 0.2425
   ``reg_wdata[5]``, input, south, met2, 1417.95, 0.2425
   ``reg_wdata[0]``, input, south, met2, 1418.87, 0.2425
   ``reg_wdata[2]``, input, south, met2, 1419.79, 0.2425
   ``reg_wdata[3]``, input, south, met2, 1420.71, 0.2425
   ``reg_wdata[1]``, input, south, met2, 1421.63, 0.2425
   ``reg_addr[2]``, input, south, met2, 1422.55, 0.2425
   ``reg_addr[0]``, input, south, met2, 1423.47, 0.2425
   ``reg_addr[1]``, input, south, met2, 1424.39, 0.2425
   ``reg_addr[3]``, input, south, met2, 1425.31, 0.2425
   ``reg_rdata[27]``, output, south, met2, 1426.23, 0.2425
   ``reg_rdata[26]``, output, south, met2, 1427.15, 0.2425
   ``reg_ack``, output, south, met2, 1428.07, 0.2425
   ``reg_rdata[28]``, output, south, met2, 1428.99, 0.2425
   ``reg_rdata[30]``, output, south, met2, 1429.91, 0.2425
   ``reg_rdata[8]``, output, south, met2, 1430.83, 0.2425
   ``reg_rdata[20]``, output, south, met2, 1431.75, 0.2425
   ``reg_rdata[25]``, output, south, met2, 1432.67, 0.2425
   ``reg_rdata[14]``, output, south, met2, 1433.59, 0.2425
   ``reg_rdata[13]``, output, south, met2, 1434.51, 0.2425
   ``reg_rdata[5]``, output, south, met2, 1435.43, 0.2425
   ``reg_rdata[0]``, output, south, met2, 1436.35, 0.2425
   ``reg_rdata[12]``, output, south, met2, 1437.27, 0.2425
   ``reg_rdata[1]``, output, south, met2, 1438.19, 0.2425
   ``reg_rdata[4]``, output, south, met2, 1439.11, 0.2425
   ``reg_rdata[15]``, output, south, met2, 1440.03, 0.2425
   ``reg_rdata[16]``, output, south, met2, 1440.95, 0.2425
   ``reg_rdata[10]``, output, south, met2, 1441.87, 0.2425
   ``reg_rdata[9]``, output, south, met2, 1442.79, 0.2425
   ``reg_rdata[18]``, output, south, met2, 1443.71, 0.2425
   ``reg_rdata[11]``, output, south, met2, 1444.63, 0.2425
   ``scan_en``, input, south, met2, 1445.55, 0.2425
   ``reg_rdata[22]``, output, south, met2, 1446.47, 0.2425
   ``reg_rdata[7]``, output, south, met2, 1447.39, 0.2425
   ``reg_rdata[3]``, output, south, met2, 1448.31, 0.2425
   ``reg_rdata[2]``, output, south, met2, 1449.23, 0.2425
   ``reg_rdata[19]``, output, south, met2, 1450.15, 0.2425
   ``reg_rdata[6]``, output, south, met2, 1451.07, 0.2425
   ``reg_rdata[17]``, output, south, met2, 1451.99, 0.2425
   ``scan_in[3]``, input, south, met2, 1452.91, 0.2425
   ``scan_in[4]``, input, south, met2, 1453.83, 0.2425
   ``scan_in[5]``, input, south, met2, 1454.75, 0.2425
   ``scan_in[6]``, input, south, met2, 1455.67, 0.2425
   ``scan_in[7]``, input, south, met2, 1456.59, 0.2425
   ``reg_rdata[23]``, output, south, met2, 1457.51, 0.2425
   ``reg_rdata[21]``, output, south, met2, 1458.43, 0.2425
   ``reg_rdata[29]``, output, south, met2, 1459.35, 0.2425
   ``reg_rdata[24]``, output, south, met2, 1460.27, 0.2425
   ``reg_rdata[31]``, output, south, met2, 1461.19, 0.2425
   ``scan_in[8]``, input, south, met2, 1462.11, 0.2425
   ``clk``, input, south, met2, 1469.47, 0.2425

.. end of generated pin table

IR drop
-------

The sign-off's static analysis feeds each rail over the block's met5 pins
from an ideal supply and loads it with the power of the bench's workload run
on the final netlist, 122.4 mW at tt_025C_1v80 (run 43). Of that power,
90.7 mW are the SRAMs, each counted with its typical view's power and the
6 mW of the budget. The drops are therefore estimates.

.. list-table:: Static drop per rail against the limit of 2% of 1.80 V, 36 mV (run 43)
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Where
     - Left for the chip's grid
   * - ``VDD``
     - 0.726 mV (0.040%)
     - ``u_of`` macro, (2800.25, 250.55) um
     - 35.27 mV (1.960%)
   * - ``VSS``
     - 0.812 mV (0.045%)
     - ``u_sl1`` macro, (2636.03, 1333.85) um
     - 35.19 mV (1.955%)

Runs 13, 21, 26, 29, 35 and 43 gave the same worst drop, 0.045% (0.81 mV). The chip's drop to the
block's met5 straps adds to the block's own, so the chip's grid must hold
its static drop at every strap of the block within the remainder of each
rail.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional use
     - Scan shift
   * - ``clk``
     - 80 MHz (12.5 ns) or 100 MHz (10 ns), by grade
     - 20 MHz (50 ns)
   * - ``hk_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - 20 MHz (50 ns)
   * - ``rst_n``
     - active low, resets the ``clk`` domain
     - held high
   * - ``hk_rst_n``
     - active low, resets the ``hk_clk`` domain
     - held high

Both resets are asserted asynchronously and released inside the block
through a two-stage synchronizer on their own clock, so the top level may
drive them from any source and need not time the release. The clock of a
domain must run for its reset to be released, and the block answers a
register request within 6 ``hk_clk`` cycles of the release of ``hk_rst_n``.

Either reset may be asserted alone, and the interface specification gives
the outcomes under Resets and Concurrent requests. For the top level they
come to this:

* ``rst_n`` alone loses every tile inside the core. A record that is being
  sent stops without its last word, so the receiver of the coded stream must
  be reset with the core or must drop the part-record. The registers keep
  their values, and the core asks for them again after the release, so
  ``pix_tready`` stays low until they have arrived.
* ``hk_rst_n`` alone returns the registers to their reset values and leaves
  the core running. The core finishes the tiles it holds and then starts no
  new tile until ``CTRL.ENABLE`` is written again. The status registers read
  0 until the first snapshot after the release.

Port budgets
------------

.. list-table:: Input and output delay of each interface, of its clock's period
   :header-rows: 1

   * - Interface
     - Clock
     - 80 MHz grade
     - 100 MHz grade
   * - ``pix_*``
     - ``clk``
     - 8.1 of 12.5 ns
     - 8.1 of 10 ns
   * - ``code_*``
     - ``clk``
     - 5.6 of 12.5 ns
     - 5.6 of 10 ns
   * - ``reg_*``
     - ``hk_clk``
     - 16 of 40 ns
     - 16 of 40 ns
   * - every port in shift
     - both
     - 20 of 50 ns
     - 20 of 50 ns

The budgets are the same in both grades, because the logic and wires outside
the block do not get faster with its clock. At 100 MHz the block therefore
keeps 1.9 ns of the ``clk`` period for the pixel port and 4.4 ns for the
coded stream, against 4.4 and 6.9 ns at 80 MHz. Budgets count from the mean
clock arrival at the block's registers.
``code_tready`` is the one input that drives logic before a flop, the output
register's load enable. In functional mode ``scan_in`` and ``scan_out`` are
not observed.

At the pins the Liberty views turn the budgets into constraints from the
clock pin's rising edge. The tables give them at ss_100C_1v60 and
ff_n40C_1v95 from the views of run 43. Each constraint is read at the edges
that a ``sky130_fd_sc_hd__buf_4`` gives into the pin's own capacitance, and
each output delay at a load of 20 fF. A bus's row gives its worst bit, and
the larger of the rising and falling figures. A negative setup lets the
input change that long after the clock edge. The hold figures are large
because the block's clock tree delays the edge by about 4 ns at
ss_100C_1v60, so the top level must balance its own tree against the
block's clock arrival (see Timing at the top level). The figure in the
setup column of ``rst_n`` and ``hk_rst_n`` is the recovery of the reset
synchronizer's flops, and these pins have no hold arc. A release that
misses it is seen one cycle later. The views hold the full tables over both
slews.

.. generated port constraints

.. csv-table:: Input constraints at the pins, from the clock pin's rising edge
   :header: Port, Clock, Setup at ss_100C_1v60 (ns), Hold at ss_100C_1v60 (ns), Setup at ff_n40C_1v95 (ns), Hold at ff_n40C_1v95 (ns)

   ``code_tready``, ``clk``, 1.332, 2.167, 0.175, 0.876
   ``hk_rst_n``, ``hk_clk``, -1.143, , -0.383, 
   ``pix_tdata[11:0]``, ``clk``, -2.277, 3.198, -0.918, 1.212
   ``pix_tlast``, ``clk``, -2.421, 3.232, -0.960, 1.222
   ``pix_tuser``, ``clk``, -2.374, 3.193, -0.946, 1.211
   ``pix_tvalid``, ``clk``, -2.182, 3.152, -0.900, 1.199
   ``reg_addr[5:0]``, ``hk_clk``, -0.027, 0.586, -0.028, 0.193
   ``reg_req``, ``hk_clk``, 0.086, 0.506, -0.008, 0.171
   ``reg_wdata[5:0]``, ``hk_clk``, 0.224, 0.675, -0.007, 0.280
   ``reg_we``, ``hk_clk``, -0.154, 0.576, -0.068, 0.190
   ``rst_n``, ``clk``, -3.492, , -1.276, 

.. csv-table:: Output delays at the pins, from the clock pin's rising edge
   :header: Port, Clock, Latest at ss_100C_1v60 (ns), Earliest at ss_100C_1v60 (ns), Latest at ff_n40C_1v95 (ns), Earliest at ff_n40C_1v95 (ns)

   ``code_tdata[31:0]``, ``clk``, 5.514, 5.220, 1.906, 1.809
   ``code_tlast``, ``clk``, 5.372, 5.302, 1.897, 1.849
   ``code_tvalid``, ``clk``, 5.244, 5.212, 1.876, 1.844
   ``pix_tready``, ``clk``, 5.526, 5.497, 1.967, 1.953
   ``reg_ack``, ``hk_clk``, 2.778, 2.772, 0.945, 0.929
   ``reg_rdata[31:0]``, ``hk_clk``, 3.047, 2.390, 1.036, 0.827
   ``scan_out[7:0]``, ``clk``, 6.418, 5.476, 2.252, 1.971
   ``scan_out[8]``, ``hk_clk``, 3.064, 2.961, 1.021, 1.000

.. end of generated port constraints

Timing at the top level
-----------------------

The constraint views hold every value as a number, with no procedure or
variable, and each names its mode and corner in its first line. The port
budgets count from the mean clock arrival at the block's registers, so each
view adds that corner's arrival at a register near the mean to the budgets:
the late arrival to input maximum and output minimum delays, and the early
arrival to the others. The clocks are propagated. A parent design reads the
view of its grade and of the corner that it times. The arrivals are the same
in both grades, so the port delays of the two grades' views are equal.

.. list-table:: Clock arrival that the budgets count from, from the clock port driven by ``sky130_fd_sc_hd__buf_4``, in the constraint views of main (run 106's layout), of release 2.2 (run 92) and of a build of 1c08a3f (release 2.0)
   :header-rows: 1

   * - Clock
     - Corner
     - main early (ns)
     - main late (ns)
     - 2.2 early (ns)
     - 2.2 late (ns)
     - 2.0 early (ns)
     - 2.0 late (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.458
     - 3.822
     - 3.457
     - 3.821
     - 4.085
     - 4.515
   * - ``clk``
     - tt_025C_1v80
     - 1.918
     - 2.120
     - 1.905
     - 2.106
     - 2.238
     - 2.474
   * - ``clk``
     - ff_n40C_1v95
     - 1.290
     - 1.426
     - 1.276
     - 1.410
     - 1.489
     - 1.646
   * - ``hk_clk``
     - ss_100C_1v60
     - 1.257
     - 1.390
     - 1.394
     - 1.541
     - 1.446
     - 1.598
   * - ``hk_clk``
     - tt_025C_1v80
     - 0.689
     - 0.762
     - 0.749
     - 0.828
     - 0.781
     - 0.863
   * - ``hk_clk``
     - ff_n40C_1v95
     - 0.464
     - 0.512
     - 0.498
     - 0.550
     - 0.520
     - 0.575

Release 2.2 keeps release 2.0's outline and pins, but it is pin-compatible,
not timing-compatible: its ``clk`` tree arrives 0.69 ns earlier at ss and
0.24 ns earlier at ff. A top level that balanced its own tree against the
2.0 views must balance it again from the 2.2 views. Main's ``clk`` arrivals
are within 0.02 ns of release 2.2's, and its ``hk_clk`` arrives 0.15 ns
earlier at ss and 0.04 ns earlier at ff, so a top level reads main's views
in place of 2.2's. The pixel input registers are clocked from taps of their
own, 0.26 to 0.27 ns after the mean arrival at ss and 0.07 ns at ff on
main, by design (the back-end document gives the reason), and the budgets
still count from the mean.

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

At a top level of one instance, ``make check-views`` times the worst port
path of each interface, direction and edge at the port, with the LEF and the
slow and fast Liberty views, and compares its slack with the flat timing of
the routed block under the constraint view of the same corner. The rising
and falling edges count apart because they read separate tables of the pin,
and the worst edge alone leaves the other unread. The two timings then see
the same budgets, drivers, loads and derates, and neither has a common-path
credit. Five effects separate them, and the tolerance of each path is their
sum and 0.2 ps for the rounding of the reported slacks. The check runs once
for each grade, with that grade's constraint views, its source constraints
and its sign-off limits, whose clock periods every constraint view must
carry, and it fails if either grade fails.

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
   latency's departure from a straight line between the points, read from
   the clock tree arc, is the error that the coarse axis leaves in the
   clock-to-output arcs. The rising and falling tables of one arc may have
   different axes, and the larger error counts.

Port edges
   At the top level a port's driver sees the block's pin capacitance as one
   load. In the flat timing the port net's resistance shields part of it,
   and the edge is slightly faster (4 ps on ``clk`` at ss_100C_1v60). The
   difference of the slews times the slope of the arc, or of the clock
   latency, against that slew is the third term.

Port drivers
   The same shielding makes the driving cell itself faster in the flat
   timing, so the clock reaches the block's clock pin, and an input its data
   pin, a little earlier there. At ss_100C_1v60 the driver's delay is
   2.5 ps shorter on ``hk_clk`` (0.1087 against 0.1112 ns, early derate)
   and 0.7 ps shorter on ``clk``. The fourth term is
   the difference of the driver delays in the two timings, at the clock port
   and, for an input, at the data port. It shifts the slack by that amount
   directly, which the edge term does not count.

Port nets
   The views are taken with ideal ramps at the ports, while the flat timing
   times each port's own net from its driver. At ss_100C_1v60 the driven
   ``clk`` reaches the root buffer's output 1.8 ps earlier than an ideal
   ramp of the same slew does (run 66). The check times the flat netlist a
   second time, with every driver replaced by the slews that it gave at its
   port, and the fifth term is the difference of the two slacks of the
   row's port, less the drivers' delays.

The timing model's late clock-to-output tables read up to 11 ps above the
flat timing at ss_100C_1v60, by an amount that is the same across each
table, while its early tables agree to 2 ps (run 28). The model writer
keeps only some index points of each table's load and clock slew axes, and
it raises the late table by the largest amount that interpolation between
the kept points falls short of the delay at a dropped point, and lowers the
early table by the largest overshoot. That bound matched the offset of all
816 clock-to-output tables of the three corners to 0.3 ps (run 41), and no
setting of the session removes it. The view session therefore times every
output flat with an ideal clock edge, no derate and no outside load, and
each clock-to-output table is shifted so that it gives that arrival at a
clock slew of 0 and the pin's own capacitance. Between its kept points an
anchored table then reads up to 4.8 ps below the flat timing at ss, which
the check's clock latency and table terms count. The tables
are indexed by the whole load on the pin, so a top level reads them at its
own load plus the pin capacitance, as timers do.

.. list-table:: Top level against flat timing, worst port path of each interface (run 43)
   :header-rows: 1

   * - Corner
     - Paths
     - Differences (ps)
     - Tolerances (ps)
     - Smallest margin (ps)
   * - ss_100C_1v60
     - 12
     - -3.2 to +2.9
     - 3.5 to 6.8
     - 0.7 (``reg_*`` output, setup)
   * - ff_n40C_1v95
     - 12
     - -0.8 to +0.6
     - 1.2 to 4.7
     - 0.5 (``code_*`` input, hold)

The rows for each edge were added after run 43, and the port net term
after run 60, in which five rows at ss_100C_1v60 missed a tolerance without
it by 0.1 to 1.0 ps. Both grades give the same difference and tolerance on
every path.

.. list-table:: Top level against flat timing, each edge, both grades (run 67, release 2.0)
   :header-rows: 1

   * - Corner
     - Paths
     - Differences (ps)
     - Tolerances (ps)
     - Smallest margin (ps)
   * - ss_100C_1v60
     - 24
     - -6.8 to +6.1
     - 3.9 to 11.6
     - 1.0 (``pix_*`` output, setup, falling)
   * - ff_n40C_1v95
     - 24
     - -1.8 to +1.7
     - 1.7 to 6.4
     - 1.0 (``code_*`` input, hold, rising)

The constraint views read each reference pin's arrival on the pessimistic
side, as the router's timer does: the early arrival for an output's setup
and the late one for its hold. The sign-off's timer takes the arrival on the
side of the check, late for setup and early for hold, gives no common-path
credit, and may choose another register near the mean. At 100 MHz this
separates them on ``pix_tready`` at ss_100C_1v60 by about 0.43 ns. The
sign-off reads +0.276 ns (run 61), while the block's own constraint view
reads -0.138 ns in the flat timing of the views' parasitics, and the
source constraints in the router's timer -0.024 ns (run 66). A top level
that times the block at 100 MHz with its constraint view will therefore
show ``pix_tready`` failing by 0.138 ns at ss. The inputs are read alike by
both timers.

Source rate
-----------

To sustain 20 Mpixel/s the readout must deliver each tile's 1,024 beats
within 3,165 ``clk`` cycles of the tile's first beat, and offer each tile's
first beat no later than 931 cycles after the previous tile's last beat,
holding it until it is taken. The interface specification gives the
derivation. The second condition is new in release 1.1, and is a change to
what the block asks of the readout block: in release 1.0 a source that
paused longer between tiles could lose rate although each tile met the
first condition.

Release identification
----------------------

Software should read ``ID`` (register 0) once after ``hk_rst_n`` and before
it configures the block. ``ID[31:8]`` is ``0x5E10_01`` for every release.
``ID[7:0]`` is the revision: ``0x04`` for release 2.1, ``0x02`` for both 1.2
and 2.0, which cannot be told apart, and ``0x00`` for both 1.0 and 1.1,
which cannot be told apart either. With ``0x00`` the readout must meet both
conditions of the source rate above. The interface specification lists
every release's value. A release that changes only the metal layers also
changes the revision, since its bits come from tie cells that a metal change
can reconnect.

Release 2.1 is such a release: the layout of 2.0 with revision bits 1 and 2
moved to the other output of their tie cells. A top level that holds the
2.0 views swaps in the 2.1 views, which have the same outline, pins, cells
and timing arcs (see Views of release 2.1), and reads ``ID`` to tell which
revision it holds.

Scan
----

The block has full scan in nine chains, each from ``scan_in[i]`` to
``scan_out[i]``. The stitching step reports each chain's length in the
layout log, and these are the lengths of run 92:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 4
     - ``clk``
     - 1,052
   * - 1, 2, 3, 5, 6, 7
     - ``clk``
     - 1,051
   * - 8
     - ``hk_clk``
     - 138

To shift, the tester holds ``test_mode`` at 1 and both resets high, drives
``scan_en`` to 1, and runs ``clk`` and ``hk_clk`` at 20 MHz. The chains
shift on the rising edge of their clock and do not invert. While
``test_mode`` is 1 the macros are disabled and the reset synchronizers pass
the reset pins straight through. In functional use ``test_mode`` and
``scan_en`` are tied to 0 and ``scan_in`` is ignored. The shift constraint
views time every port against a 20 ns budget. ``scan_en`` is timed there as
a port that switches between shift and capture at the test clock, against
each clock at that clock's loads, and is not held by case analysis.
``make scan-enable-timing`` gives its worst paths on the routed block:

.. list-table:: ``scan_en`` in shift, both grades alike (run 93)
   :header-rows: 1

   * - Corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Slowest edge on its tree (ns)
   * - ss_100C_1v60
     - +22.247
     - +2.288
     - 0.661
   * - tt_025C_1v80
     - +25.683
     - +1.201
     - 0.388
   * - ff_n40C_1v95
     - +27.048
     - +0.806
     - 0.270

Not checked
-----------

These are outside what the runs above measured:

* SRAM timing and power beyond the macros' typical view. Every timing figure
  on an SRAM path is an estimate with a 10% derate, and the power and IR
  drop count each macro at its typical view plus the 6 mW budget.
* SRAM input slews beyond the views' tables, as described under Views.
* Dynamic drop and current density. The IR figures are static, and the
  sign-off leaves the per-segment currents unjudged.
* Glitch power, since the workload's activity comes from a simulation
  without cell delays.
* Scan capture. Only the shift and the ``scan_en`` switch are timed, only
  the shift is simulated, and no test patterns or fault coverage exist.
* The shortest reset pulse. The views carry no pulse-width arc for
  ``rst_n`` or ``hk_rst_n``, and the bench's shortest pulse is 3.1 ns.
* LVS inside the SRAMs, which the comparison treats as black boxes.
* The margin of the configuration copy when ``hk_rst_n`` falls between a
  transfer's request and the core's copy. The interface specification
  derives it under Concurrent requests, and no check times it.
