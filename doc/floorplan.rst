Sepiolite-ENC floorplan
=======================

The block is a rectangle twice as wide as it is tall, with the ten SRAM
macros in two rows of five along its north and south edges. The logic fills
the central band between the rows. Pixels enter on the west edge and the
coded stream leaves on the east edge, both within the central band, and the
register, clock, reset and test pins enter through a gap in the south row.

Outline
-------

The outline was sized at RTL freeze for a starting utilization of 46%,
defined as

.. code-block:: text

   utilization = (standard-cell area + macro area) / core area

where the standard-cell area is that of the synthesized netlist with every
flop counted at the area of its scan twin (``sdfxtp`` for ``dfxtp``,
``sdfrtp`` for ``dfrtp``, ``sedfxtp`` for ``edfxtp`` and so on), and taps,
fill and decap cells are left out. The core was made exactly twice as wide
as it is tall, with the height rounded up to whole rows (2.72 um) and the
width to whole sites (0.46 um), so the utilization landed slightly under
46%. The die adds a margin of 10.12 um (22 sites) east and west and 10.88 um
(4 rows) north and south.

The outline is now frozen. The die and the margins are settings of the flow
(``die_width``, ``die_height``, ``core_margin_x`` and ``core_margin_y`` in
``flow/settings.tcl``), and the floorplan step makes the core the die less
the margins. It stops if that core is not whole rows and sites. It no
longer sizes anything from the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,148.24 by 1,585.76 um, 4,992,352 um2
   * - Core
     - 3,128.00 by 1,564.00 um (575 rows of 6,800 sites), 4,892,192 um2
   * - Macros
     - 1,919,686 um2
   * - North and south edge channels
     - 42.28 um and 40.92 um
   * - Central band, between the rows
     - 449.30 to 1,086.14 um below PY, to 1,135.10 um elsewhere
   * - East strip
     - 98.0 um

The macros are nine ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 by
397.5 um) and one ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 by 446.46
um).

The floorplan step still prints the formula's figure for the netlist that it
reads, beside the frozen outline, and the grid step prints the figure as
sign-off counts it, with the taps. The floorplan check prints the formula's
figure as well. The figure is recorded and not used to resize the die, and
no check holds it to a band: the die is the one fixed at RTL freeze, and a
netlist that has grown since then raises the figure above 46%.

With the netlist of 21,017 cells (run 19 in the run records) the figures
are as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, flops at scan area
     - 323,683 um2 (7,030 flops)
   * - Utilization by the formula, floorplan step
     - 45.86%
   * - Utilization by the formula, floorplan check
     - 45.88%
   * - With taps, grid step
     - 46.80%
   * - With taps and the cells added in placement, floorplan check
     - 47.62%

The check reads the placed DEF, so its cell area includes the resizing of
netlist cells in placement. Buffers added in placement are counted apart,
so that the formula stays a property of the netlist.

Macros
------

Each SRAM has its port 0 (write) pins on its lower edge (``din0``,
``dout0``, ``wmask0``, ``clk0``, ``addr0[0]`` on met4) and on the lower part
of its west side (``addr0``, ``csb0``, ``web0`` on met3). The port 1 (read)
pins are on its upper edge (``dout1``, ``clk1`` and some ``addr1`` bits on
met4) and on its east side (``addr1``, ``csb1`` on met3). The north row is
therefore placed in R0 and the south row in MX, which turns port 0 of every
macro toward the central band. Port 1 faces the edge channel between the
row and the core edge.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - North row, R0
     - South row, MX
   * - 1
     - TB0 (``u_tb0``)
     - TB1 (``u_tb1``)
   * - 2
     - TB2 (``u_tb2``)
     - TB3 (``u_tb3``)
   * - 3
     - PY (``u_py``)
     - SQ0 (``u_sq0``)
   * - 4
     - SQ1 (``u_sq1``)
     - SL0 (``u_sl0``)
   * - 5
     - SL1 (``u_sl1``)
     - OF (``u_of``)

Each macro is the instance ``u_macro`` inside its wrapper. The rows are
placed by these rules, which the floorplan check enforces.

* Both rows start 250 um east of the core's west edge, which leaves a west
  strip meant for the pixel receiver and the row lifting.
* Macros in a row stand 60 um apart, except that the south row has a 200 um
  gap between TB3 and SQ0 for the south pins.
* Each row stands at least 40 um off its core edge. The upper edge of every
  macro lies 0.8 um above a multiple of 6.9 um, counted from the die's
  origin, which is the placement that routed cleanly beside these SRAMs. A
  row therefore stands between 40 and 46.9 um off its edge.
* Macro west edges lie on the site grid, so each spacing is at most one site
  (0.46 um) over its nominal value.
* All macros are fixed, inside the core and clear of each other.

The east strip takes what the core width leaves, and must be at least 80 um
wide. Since the PY column is 24.48 um narrower than the others, the north
row ends 164.5 um west of the south row.

Keep-outs and channels
----------------------

Every macro has a keep-out of 10 um on all sides. It is a hard placement
blockage, and the tap step cuts the rows out of it, so no cell can be
legalized there.

The edge channels carry the port 1 wiring around the macros. Each lies
under a soft placement blockage that spans its row, from 10 um west of the
row to 10 um east of it, and from the row to the core edge. The south
channel is split at the pin gap, so that the register file can sit next to
its pins. Global placement keeps most logic out of soft blockages, while the
read data capture flops of the wrappers and the buffers that the SRAM read
pins need (their load limit is 27.6 fF) may stand there. Cells may fill at
most 5% of the channels' area. With the blockages they fill 1.3%, and
without them 5.7% on a larger trial netlist.

Rows beside a macro that are shorter than the tap distance get no taps. This
cannot happen here, although the macros are not flush with the core edge.
The channels are 40 um or more in height and run the full width of their
row, so their rows are long and are tapped like any other row. The gaps
between macros are 60 um or more, and the tap step drops any piece of a row
too short to hold a tap.

Logic placement
---------------

The placer follows the connections: the column lanes, the row lifting and
the transform control gather between the two tile-buffer columns (600 to
1,000 um from the west edge), the set engine among PY and the queues, the
coder and the packer between the set engine and OF, the output stage beside
OF, and the register file in the south pin gap.

One placement guide is used. It holds the pixel port's registers in the
west strip: the receiver's input register of ``pix_tdata[11:0]``,
``pix_tvalid``, ``pix_tlast`` and ``pix_tuser``, its registered copy of the ready, and
the ``pix_tready`` flop, 17 flops in all. Its box runs from the core's west
edge to the keep-out of the first macro column, across the central band.
The floorplan step finds the flops by instance name (``guide_pixel_input``
in the settings) and makes the box an inclusive region, so that buffers
which the repairs add beside them may stay there. Placement puts the
buffers on the registers' own nets into the region too. The rest of the
receiver stays beside the row lifting, about 1,000 um from the pins.

Without the guide the whole receiver sat 700 to 1,440 um from the west
edge, so every pixel input crossed 1.1 mm of the die before its first flop.
The guides below were tried with three placement seeds each, on the
netlist of 21,017 cells (run 17). Slack is at the slow corner with the
placement's wire estimates, and the path length is the longest from a pixel
pin to its flop.

.. list-table::
   :header-rows: 1

   * - Guide in the west strip
     - Wire length (HPWL)
     - Worst setup slack
     - Pixel inputs
     - ``pix_tready``
     - Pixel path length
   * - none
     - 1.111 to 1.135 m
     - +0.08 to +0.46 ns
     - +2.30 to +2.31 ns
     - +1.80 to +1.92 ns
     - 1,092 to 1,112 um
   * - pixel port registers
     - 1.103 to 1.114 m
     - +0.15 to +0.51 ns
     - +2.90 to +2.92 ns
     - +2.38 to +2.39 ns
     - 251 to 268 um
   * - whole receiver
     - 1.181 to 1.193 m
     - +0.21 to +0.60 ns
     - +2.82 to +2.95 ns
     - +2.21 to +2.27 ns
     - 223 to 253 um
   * - receiver and row lifting
     - 1.235 to 1.245 m
     - -0.13 to +0.35 ns
     - +2.83 to +2.95 ns
     - +2.24 to +2.28 ns
     - 192 to 208 um

The whole receiver in the strip gained as much on the pixel paths as its
registers alone, but lengthened the wiring by 6%, because its tile outputs
feed the row lifting and its counters and configuration inputs connect it
to the register file. It also drew the register file off its pins, to
register paths of up to 650 um. The row lifting reads all four tile buffers
and takes the receiver's registered pixels, so the data flow gives no reason
to move it, and with it the wiring grew by about 10%.

One seed of each of the first three rows was taken through routing. There
the pixel inputs need hold repair once their registers stand at the pins:
their minimum input delay is 0 ns from the mean clock arrival, the port
registers' clock arrives after that mean at the fast corner, and the repair
keeps a margin of 0.15 ns, so it puts a delay cell before each register.
The 1.1 mm wire had given that delay without the guide.

.. list-table::
   :header-rows: 1

   * - Guide, routed and extracted
     - Routed wire length
     - Worst setup slack
     - Pixel inputs
     - ``pix_tready``
   * - none
     - 1.588 m
     - +0.89 ns
     - +1.99 ns
     - +1.58 ns
   * - pixel port registers
     - 1.598 m
     - +0.99 ns
     - +1.50 ns
     - +1.92 ns
   * - whole receiver
     - 1.680 m
     - +0.86 ns
     - +1.26 ns
     - +1.82 ns

The guide for the port registers is kept. At placement it gains 0.6 ns on
the pixel inputs and 0.5 ns on ``pix_tready`` at no cost in wire length or
worst slack, and after routing the worst pixel-port slack is the same within
0.1 ns, the inputs having given their gain to the hold repair. It also holds
the port registers at the pins however the rest of the netlist moves.

At 10 ns the pixel port keeps 1.9 ns inside the block, too little for a
hold delay cell, and the placement stage then sets each pixel input's port
buffer beside its pin and its register beside the buffer, after the port
buffers are inserted. The nets from pin to buffer and from buffer to
register take no repair cell, and each buffer stays ``buf_1``, since larger
buffers gave the setup margin that hold at ff needed. Left to the placer,
the buffers had gathered 110 um below the pins, and the loops of 200 to
290 um spread the inputs' setup at ss over 0.15 ns; beside their pins every
input had setup +0.11 to +0.21 ns and hold +0.02 to +0.07 ns (runs 53 and
54).

The output stage and the register file need no guide. The output FIFO
already stands at the east end (mean x 2,826 um), with code paths of at most
200 um and slack of +2.6 ns on ``code_tready`` and +4.8 ns on the outputs.
The register file stands in the south pin gap, with register paths of at
most 160 um and over 22 ns of slack. On top of the whole-receiver guide, a
second guide that held the output FIFO in the east strip shortened the code
paths to at most 125 um and gained up to 0.3 ns there, but lengthened the
wiring by a further 3%. A guide over the pin gap held the register file
nearer its pins (paths of up to 430 um), which only the whole-receiver
guide had drawn away. Soft blockages between the macros of a row are not
needed either, since placement does not crowd the 60 um gaps.

Pins
----

Signal pins stand on met3 on the west and east edges and on met2 on the
south edge, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range
   * - ``pix_*``
     - west
     - the central band, less 100 um at each end
   * - ``code_*``
     - east
     - the central band, less 100 um at each end
   * - ``clk``, ``rst_n``, ``hk_clk``, ``hk_rst_n``, ``reg_*``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the gap between TB3 and SQ0, less the 10 um keep-outs

Power grid
----------

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, which line
up with the chip's grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Position
   * - met1
     - east to west
     - 0.48 um
     - every row
     - on the rows' supply rails
   * - met4
     - north to south
     - 1.6 um
     - 27.6 um per net
     - from 13.8 um east of the core's west edge
   * - met5
     - east to west
     - 1.6 um
     - 27.2 um per net
     - centres at 13.6 um plus multiples of 13.6 um from the die's south
       edge, ``VSS`` first

The met4 straps end at the last row before each macro's keep-out. Over a
macro the met5 straps join its met4 ``vccd1`` and ``vssd1`` pins with vias,
and the met4 straps of the core join met1 and met5.

Routing layers
--------------

Signals route on met1 to met4. met5 carries only the supply straps.

Scan
----

Every flop is swapped for its scan twin after the floorplan, in place and
under its own name. The scan enable pins join ``scan_en`` until the flops
are placed. After global placement the flops are stitched into chains by
location.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Inputs and outputs
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``hk_clk``
     - ``scan_in[8]``, ``scan_out[8]``

The chains obey these rules.

* A flop belongs to the clock port that its clock pin reaches through
  buffers, inverters and clock gates, so a flop behind a clock gate belongs
  to the gate's clock. A chain never mixes clocks.
* The flops of one clock are split into as many groups as that clock has
  chains, by halving along the longer side until each group is one chain.
  The groups carry equal numbers of flops, and the longest ``clk`` chain is
  at most 5% longer than the shortest.
* Within a group the chain runs in a serpentine, south to north, over bands
  as tall as the mean spacing of its flops.
* The two stages of each synchronizer (``stage[0]`` and ``stage[1]`` of
  every ``sync_bit`` and ``reset_sync``) are adjacent in their chain, first
  stage first, so that the first stage drives only the second. No chain
  ends on a first stage.
* The last flop of a chain drives no other port. Its output net is taken
  over by ``scan_out``, whose tie cell is removed.
* Each scan input is wired straight to the output of the flop before it,
  so the chains do not invert.

``scan_en`` reaches the flops through a tree of ``sky130_fd_sc_hd__buf_8``
buffers, each placed at the centre of the at most 20 loads that it drives.
The loads are grouped by halving along the longer side. The clock gates'
test enables hang on the same tree. The clock tree stage's timing repair
later turns some of these buffers into inverter pairs that drive up to 25
loads, so the routed layout of release 2.0 misses the limit on 21 nets
(run 74).

Spare cells
-----------

The base layers hold groups of spare cells, so that a fault found after
tape-out can be fixed by a change of the metal and via masks alone. A group
is one tie cell and eleven cells whose inputs it ties.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Number
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_2``
     - 1
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - 1
   * - ``a21oi``
     - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - ``o21ai``
     - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - 1
   * - ``dffr``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 1
   * - ``dff``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - 1
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1

The gates cover the usual small fixes: an inverted or missing term, a
changed condition (``a21oi``, ``o21ai``), a select (``mux2``) and a buffer
for a long new net. The two flops are the design's own kinds, with and
without a reset, and are scan flops like every other flop. A group takes
about 121 um2 and 4 rows by 24 um.

A fix must find its spares close to the logic that it changes, since a long
new net costs delay and routing. The groups therefore stand on a regular
grid. The core is cut into squares of 130 um, and each square that holds
free rows gets one group at the free point nearest its centre. Free means
clear of each macro's 10 um keep-out by half a group's size. On a full grid
no point is then more than 92 um from a group, and the groups moved into
channels and strips shorten the gaps that the macros leave. The west strip,
the 60 um channels between macros, the pin gap, the east end and the edge
channels get groups of their own. The edge channels need them because the
buffers that serve the macros' far pins stand there. The grid gives 267
groups and 3,204 cells, 32,405 um2 in all. Every logic cell of the placed
design lies within 93.3 um of a group's centre, against a reach of 100 um
(run 40). The routed layout of release 2.0 misses that reach: the
legalization of the clock tree stage moves the two groups inside the pixel
receiver's placement region, which they are not members of, about 190 um
east and out of it, so 33 cells at the pixel port lie up to 143.8 um from a
group (run 74).

The spares are made after global placement, once the chains are stitched,
so they join no chain. Their cells are placed as one block at the group's
point and legalized with the rest in the clock tree stage. Each group's tie
cell drives ``spare_NNN_low`` from ``LO`` and ``spare_NNN_high`` from
``HI``. Every spare input is on ``spare_NNN_low``, except the reset pin of
``dffr``, which is on ``spare_NNN_high`` so that the flop is out of reset.
Outputs are open. Cells and tie nets are marked do-not-touch, so repair,
resizing, buffering and the tree builder pass them over. Cells are named
``spare_NNN_KIND_K`` and the tie cell ``spare_NNN_tie``, by which the ECO
stage finds them.

A fix that uses a spare flop moves its ``CLK`` pin from the tie net to a
leaf net of the tree near it and its ``RESET_B`` pin to the reset net of the
flops that it joins. A leaf net then carries one more sink of 2.4 fF (the pin at tt),
which moves that leaf's arrival by a few picoseconds and which sign-off
times with the rest. The flop keeps ``SCE`` and ``SCD`` on the tie net, so
it captures its data in shift mode as well and stays out of the chains. The
chains keep their lengths and the scan shift simulation is unchanged, but
the flop's own faults are not tested by scan. A fix that needs it scanned
moves ``SCD`` to a chain's flop and ``SCE`` to a branch of the ``scan_en``
tree, and the chain table of the scan shift simulation grows by one flop.

A group serves a fix of at most two flops and nine gates near it. A larger
fix draws on the next groups, at up to 130 um more wire a group. A fix that
needs a new clock gate, a new SRAM port or more than a few flops in one
place cannot be made in metal.

The sign-off configuration needs no entry for the spares. Its structure
check passes with their tied inputs and open outputs, and its equivalence
checks and the project's own pass with the spares in the netlists (run 40).

The floorplan's utilization counts the synthesized design and so leaves the
spares out. Sign-off's cell counts include them: the placement's area and
utilisation_pct count them with the other standard cells, and the final
netlist holds them.

Revision tie cells
------------------

Each bit of ``ID.REVISION`` comes from its own ``sky130_fd_sc_hd__conb_1``
(``u_reg_file.g_revision[B].u_tie.u_cell``, behind the wrapper ``tie_bit``).
The bit's net leaves from ``LO`` for a 0 and from ``HI`` for a 1, and the
other pin is open. Synthesis and every layout step keep the eight cells and
their nets as they are, and global placement puts them beside the register
file's read multiplexer, which they drive. A metal-only release moves each
changed bit's net from one pin to the other, which changes ``mcon``, met1
and the vias above it, and no other layer.

Decap
-----

The routing stage fills every gap in the rows before detailed routing, once
the antenna diodes stand. ``sky130_fd_sc_hd__decap_12``, ``_8``, ``_6``,
``_4`` and ``_3`` go into every gap that takes one, widest first, and
``fill_2`` and ``fill_1`` only into gaps of one or two sites, which no decap
cell fits. Placed before any wire, decap cannot break a spacing rule to one,
which is why the finishing stage placed plain fill alone before. The
finishing stage now only checks that the rows are filled. No cell can then
be added in a metal-only change, which uses the spares and ties alone.

Layout steps
------------

Each step reads the saved result of the one before and writes its own as
``.odb`` and ``.def`` in ``build/layout``. The place-and-route tool's
database cannot be read by OpenROAD, so the picture is drawn from the DEF.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Floorplan: frozen outline, tracks, macros, keep-outs, channel
       blockages, pins, placement guide
     - ``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``,
       ``flow/guides.tcl``
     - ``1_floorplan``
   * - Scan swap, taps, power grid
     - ``flow/grid.tcl``, ``flow/scan_swap.tcl``, ``flow/pdn.tcl``
     - ``2_grid``
   * - Timing-driven global placement, scan stitching, ``scan_en`` tree,
       design repair, cells moved out of keep-outs, spare groups, timing
       report
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``flow/spares.tcl``
     - ``3_place``, ``3_place.timing.rpt``, ``3_place.spares.rpt``
   * - Picture
     - ``flow/picture.tcl``
     - ``3_place.png``
   * - Port paths: slack and length of each interface's paths, and where
       the units at the ports stand
     - ``scripts/port_paths.tcl``
     - ``3_place.ports.rpt``

``make floorplan`` runs the first two steps and ``make place`` the first
four. ``make port-paths`` writes the port report of the placed design, and
``make port-paths-final`` the same for the finished block, extracted at the
slow corner.
The settings that the steps share stand in ``flow/settings.tcl``. Timing is
that of the functional constraints at the slow corner (``ss_100C_1v60``),
with the macros at their typical view under the constraints' derate.

Global placement leaves some repair buffers over macros, where the
placer's density force is too weak to move them out. Each cell whose centre
lies in a keep-out is moved to just past the nearest side of it, and
detailed placement legalizes it later.

After the step on the netlist of 21,017 cells (run 19), the worst setup
slack at the slow corner is +0.51 ns, with no failing endpoint. The worst
path is the ripple carry of a column lane's lifting adder
(``u_xform_ctrl.g_lane[2].u_col.u_pipe``), which is logic and not wire. On
the first netlist (run 01) the SRAM read paths had 2.3 ns to spare even with
the SRAM delays and checks scaled by 2.2.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the LEF files and
``flow/settings.tcl``, and holds the requirements of this document itself.
``make check-floorplan`` runs it. It prints one line for each check and a
closing count, and exits with 1 if any check fails. It also reads a routed
DEF, where a wiring segment of one point is the via that a pin on ``li1``
needs and not a wire; ``make check-floorplan-2.1`` runs it on release 2.1's
routed layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - settings
     - the flow's settings agree with this document, the frozen die and
       margins among them
   * - outline
     - the die equals the frozen outline and the setting, and the core is
       the die less the margins
   * - scan swap
     - no plain flop remains
   * - macro instances, macro placement
     - the ten macros are of the right kind, fixed, in their rows and
       orientations, and placed by the rules above
   * - channel blockages
     - a placement blockage covers each edge channel
   * - macro keep-out
     - no cell centre lies within 10 um of a macro
   * - channel occupancy
     - cells other than taps fill at most 5% of the edge channels
   * - pins
     - each signal pin is placed on its edge and range, on met1 to met4,
       and the supply pins are on met5
   * - routing layers
     - the signal layers are met1 to met4 and no signal wire is on another
       layer
   * - supply straps
     - the met5 straps of each net are 1.6 um wide and 27.2 um apart, and
       start at 13.6 um
   * - scan chains
     - nine chains run from ``scan_in[i]`` to ``scan_out[i]``, each in its
       clock, together holding every scan flop but the spares once, without
       inversion, and with each synchronizer whole
   * - scan balance
     - the longest ``clk`` chain is at most 5% longer than the shortest
   * - scan enable tree
     - ``scan_en`` reaches every scan flop but the spares through buffers,
       or inverters in pairs, with at most 20 loads on any net of the tree
   * - spare groups
     - every group holds the mix of ``spare_mix`` and one tie cell, every
       spare input is on its group's tie net, every spare output is open,
       and every logic cell lies within ``spare_reach`` (100 um) of a
       group's centre

Sign-off's utilisation figure counts taps, and the check prints it beside
the formula's value, together with the figure after placement's buffers.

The outline check was seen to fail on bad inputs in run 17: settings with a
die 5% too small in area (3,069.58 by 1,544.96 um) and the placed DEF with
that die. The floorplan step itself stops on the smaller die, because the
macro rows then leave an east strip of 19.3 um. In the same run the
utilization check, which then held the formula's figure to 45.61 to 46.07%,
failed on the placed DEF with its ``sdfxtp_1`` and ``sdfrtp_1`` flops
changed to their ``_4`` sizes (46.13%). That check was removed afterwards,
when the set engine's rework raised the figure, because the outline is
frozen.

The spare check was seen to fail in run 40, on the placed DEF with the
reach set to 50 um in a copy of the settings (17,010 logic cells beyond).
