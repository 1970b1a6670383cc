Sepiolite-ENC back end
======================

The back end takes the placed and stitched block from global placement and
turns it into a routed layout, a GDS and the views that a parent design
reads. It builds the clock trees, repairs timing at the slow and fast
corners in both modes, routes on ``met1`` to ``met4``, fills the rows and writes the
hand-off files. A scan shift simulation then checks the nine chains of the
layout's netlist. Every step runs in the build folder ``build/backend``, and
the tools that run each step are listed in ``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - Clock tree
     - ``flow/4_cts.tcl``
     - ``3_place.odb`` of the layout build
     - ``4_cts.odb``, ``4_cts.def``
   * - Routing
     - ``flow/5_route.tcl``
     - ``4_cts.odb``
     - ``5_route.odb``, ``5_route.def``
   * - Finishing
     - ``flow/6_finish.tcl``
     - ``5_route.odb``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.rules.rpt``,
       ``6_final.sram_slew.rpt``
   * - Pictures
     - ``flow/6_picture.tcl``, ``scripts/spare_picture.py``
     - ``6_final.def``
     - ``6_final.png``, ``6_final.spares.png``
   * - GDS
     - ``scripts/gds_merge.py``
     - ``6_final.def``, the kit's GDS
     - ``6_final.gds``
   * - Views
     - ``flow/7_views.tcl``, ``flow/7_sdc.tcl``
     - ``6_final.odb``
     - ``views/``
   * - Scan shift
     - ``scripts/scan_shift.py``, ``tb/scan/scan_shift_tb.sv``
     - ``6_final.v``, the stitching log
     - ``scan/result.txt``

The stages pass databases between runs of the router. A picture is drawn
from the DEF, since the viewer can't read the router's database.

Timing scenes
-------------

The clock tree and routing stages time the block in six scenes at once, the
three corners in each of the two modes. The shift mode has scenes of
its own because the functional constraints hold ``scan_en`` at 0, which
leaves the paths between the chains' flops untimed. The SRAM macros have a
typical view only, which every scene uses with the derates of the
constraints. Setup and hold are repaired in every scene, hold with a margin
of 0.15 ns, since the input ports' hold slack fell by about 0.06 ns from the
placement estimates to extraction with minimum RC.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Modes in the back end
     - Extraction rules for the views
   * - slow
     - ``ss_100C_1v60``
     - ``func``, ``shift``
     - maximum
   * - typical
     - ``tt_025C_1v80``
     - ``func``, ``shift``
     - nominal
   * - fast
     - ``ff_n40C_1v95``
     - ``func``, ``shift``
     - minimum

Design rules
------------

Sign-off holds every net to its slew, capacitance and fanout limits, also
the nets behind ``scan_en`` and ``test_mode`` (such as the clock gates' test
enables and the macros' select gating). Case analysis makes those nets
constant, and the repair then passes them over, so the design rules are
repaired once more at the slow corner from a copy of the functional
constraints without their ``set_case_analysis`` lines. This is done before
the clock tree and again on the global routes. The finishing stage reports
the routed block's violations of these limits, with the same constraints and
extracted parasitics, in ``6_final.rules.rpt``.

Every SRAM input is held to 0.5 ns, the macros' own default limit, since
their tables end at 0.04 ns and their timing at slower inputs is
extrapolated. ``set_max_transition`` takes no pins, so the kit's run-time
views carry that limit on each input, in place of the 0.04 ns that the kit
puts on the address and mask pins, and every repair of design rules works to
it. Sign-off reads the kit's own views and holds those pins to the
constraints' 0.75 ns. The finishing stage writes the slowest slew at each
kind of SRAM input, at the slow corner with extracted parasitics, to
``6_final.sram_slew.rpt``.

Clock tree
----------

Trees are built for ``clk`` and ``hk_clk`` from the legalized placement, of
``clkbuf_16`` alone. The
``clk`` tree is rooted at its pin in the south gap. The tree builder balances
the branches behind the units' clock gates (``sdlclkp``) against the free
branches, and may copy a gate beside a far group of its sinks, since a
unit's gate stands with its logic and its gated tree would otherwise run back
across the die. The sign-off's equivalence checks take a copied gate as an
enable.

The tree of release 2.0 had 11 to 14 cells from the root to a flop and
4.515 ns mean insertion at ss. Most of the extra levels were single-load
buffers that balanced the branches: the skew bound of 0.15 ns lay below the
0.31 to 0.37 ns that the builder keeps back for legalizing and routing, so it
padded every branch to its tightest case. Release 2.2 bounds the skew at
0.3 ns and leaves ``clkbuf_4`` out, since as a delay or trunk buffer it cost
0.35 ns of insertion over ``clkbuf_8``. The trials on one placement are in
the record of runs 86 to 91:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Mean insertion at ss (ns, placement estimate)
     - Cells to a flop
   * - skew 0.15 ns, ``clkbuf_4``, ``_8``, ``_16`` (release 2.0)
     - 4.414
     - 11 to 14
   * - skew 0.3 ns, ``clkbuf_4``, ``_8``, ``_16``
     - 3.849
     - 10 to 13
   * - skew 0.3 ns, ``clkbuf_8`` and ``clkbuf_16``
     - 3.498
     - 10 to 12
   * - skew 0.3 ns, ``clkbuf_16`` alone
     - 3.579
     - 8 to 9

Release 2.2 kept ``clkbuf_8`` and ``clkbuf_16``, which gave the lowest
insertion on that placement. The builder sizes each leaf for its load but
not for the edge at the register pins, and leaves of up to 30 flops on
``clkbuf_8`` left 21 pins up to 0.53 ps over the 150 ps limit at tt (run
101), and 95 pins up to 154 ps once the set engine had grown (run 105). The
tree now aims the edge at every register pin at 0.2 ns at ss (the builder's
4/5 of ``-max_sink_slew 0.25``), about 0.12 ns at tt, and fills clusters up
to 40 flops where that aim allows. On the same placement of run 105:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Latency at ss (ns, builder's estimate)
     - Pixel inputs, setup at ss / hold at ff (ns, sign-off)
     - Clock pins over 150 ps at tt
   * - ``clkbuf_8`` and ``_16``, leaves up to 30 flops
     - 3.98 to 4.19
     - -0.083 / +0.110
     - 95
   * - ``clkbuf_8`` and ``_16``, up to 30 flops, edge aim
     - 3.61 to 3.89
     - +0.121 / +0.068
     - 0
   * - ``clkbuf_16`` alone, up to 30 flops, edge aim
     - 3.39 to 3.61
     - +0.206 / +0.062
     - 0
   * - ``clkbuf_16`` alone, up to 40 flops, edge aim (kept)
     - 3.53 to 3.72
     - +0.186 / +0.070
     - 0

The first row is on the placement before the scan enable tree's top change
below; the others share one placement. The kept setting leaves the pixel
inputs the widest margin over both goals (+0.036 ns of setup, +0.020 ns of
hold). ``make clock-report`` gives the source of each level on the routed
block (run 92, ``clk`` at ss):

.. list-table::
   :header-rows: 1

   * - Level kind
     - Mean cells to a flop
     - Range
     - Source
   * - Root
     - 1.00
     - 1
     - ``clkbuf_16`` at the pin
   * - Trunk
     - 3.03
     - 2 to 8
     - branch buffers above a gate, or above the leaves of a free branch
   * - Single-load buffers
     - 1.73
     - 1 to 5
     - balancing between gated and free branches, and repeaters on long
       branches
   * - Clock gate
     - 0.94
     - 0 to 1
     - a unit's gate or one of its copies
   * - Below the gate
     - 3.21
     - 0 to 4
     - the gated tree down to the leaves

The pixel input registers and the scan enable tree are the exceptions to
the builder's tree. After the tree is built, the pixel input registers move
from the receiver's leaf onto two taps of their own (``clkbuf_4``), one
level further down, split by height. Their port buffers are delay cells,
whose delay grows 2.3 times from ff to ss against the clock path's 2.7, so a
later clock gives setup back faster than it takes hold. One four-fold tap
for all 15 registers left the inputs +0.230 ns of setup at ss and +0.048 ns
of hold at ff, and one eight-fold tap +0.139 and +0.083 ns (run 92), each
outside the release's goals. The two taps put these registers 0.27 ns after
the mean arrival at ss, which the integration notes give. The pixel port's
buffers and registers are placed one pair to a row beside their pins and
locked before the taps are legalized.

The builder keeps its skew within the 0.3 ns bound at placement. The routed
``clk`` flops, taps aside, spread over 0.264 ns at ss and 0.107 ns at ff
(run 92). With the taps the spread is 0.42 ns at ss. The step from the
bound to the routed figure comes from the repairs after the tree (sizing and
hold buffers near the sinks), detailed placement and the routed wire, which
the builder's estimate does not see.

The routed tree of run 92 holds 552 clock buffers of 11,808 um2 and
132,805 um of clock wire, against 668 buffers of 14,353 um2 and
137,618 um for release 2.0. The root and trunk nets of ``clk`` take the
builder's non-default rule of double width and spacing (35 nets), and every
clock net is routed on ``met1`` to ``met4`` like the signals.

Every SRAM is clocked from the ``clk`` root, and its read data is captured at
the next rising edge by the flops of its wrapper. After the tree is built,
the arrival at each macro's ``clk1`` pin is compared with the mean arrival at
the wrapper's flops, late at the slow corner and early at the fast one. A
macro that leads its flops by more than 0.1 ns gets a ``clkbuf_16`` of its
own beside its ``clk0`` pin, driven from the net that drives the leaf buffer
of most of those flops, so at that leaf's depth, and the tree buffers left
without loads are removed. Hung on the leaf net itself, a macro's two clock
pins gave its flops a 401 ps edge at tt (run 105). The comparison is written to ``4_cts.sram_tree.rpt`` right after
the tree and to ``4_cts.sram_clocks.rpt`` after the repairs. Note that the read
ports (``clk1``, ``dout1``) face the die edge while the capture flops sit
towards the core, so a macro hung on its flops' leaf net arrives late rather
than early. The move is therefore made only for a macro that leads.

The port budgets of the functional constraints are counted from the mean
clock arrival at the registers. Once the tree exists, ``::clock_tree_built``
is set and the constraints of both modes are read again, so that each budget
takes its reference pin. Then the design rules and setup are repaired, hold
is repaired with its margin, and the cells are legalized.

No part of the tree is shared between a port register and the mean arrival
that its budget counts from, so a port path pays the OCV of the whole
insertion, about 0.38 ns at ss and 0.14 ns at ff for the 3.8 ns and 1.4 ns
of this tree. On the pixel port, with 1.9 ns inside the block, that leaves
little for setup at ss and hold at ff together, which the taps above share
out. The ready output's register drives its port buffer (``buf_6``, held at
that size) with no cell between them, since timing-driven placement had put
a 0.21 ns buffer there. ``make clock-report`` gives the insertion, skew and
depth of each tree by kind of sink, the taps apart, and each port register's
arrival against the mean, at the slow and fast corners.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches the scan flops' and clock gates' test enables through a
tree of ``buf_8`` built after the chains are stitched. Each leaf buffer
drives at most 20 loads, each buffer above drives four others, so that no
net spans much of the die, the eight buffers of the third level and those
above them drive two each, and one buffer beside the port drives the root.
With four, the nets between the top buffers span up to a quarter of the die,
and the inputs of the third level reached 0.758 ns at ss against the
0.75 ns limit (run 105).
The tree is held out of every later repair. With two buffers above the
leaves driving 16 each, the tree's upper nets reached 1.6 ns of slew at ss
once shift mode timed them (run 92). On the routed block the slowest edge
on the tree is 0.66 ns at ss, against the 0.75 ns limit.

Routing
-------

Signal and clock nets use ``met1`` to ``met4``. ``met5`` carries only the
supply straps and the block's supply pins. Global routing gives up part of
each layer's capacity, more on the lower layers, where pin access and the
cells' own metal crowd the tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity held back
   * - ``met1``
     - 45%
   * - ``met2``
     - 35%
   * - ``met3``
     - 10%
   * - ``met4``
     - 10%

Timing is repaired again on the global routes, inside an incremental
global route so that the moved and added cells are rerouted. Setup repair
there keeps 0.1 ns in hand, because extraction after detailed routing read
the set engine's and the coder's worst paths that much below the
global-route estimate. Antennas are
then repaired with ``diode_2`` cells, keeping 30% below each ratio. The SRAM
inputs count as gates only in the run-time LEF of the kit, which carries an
antenna gate area for them. Every gap in the rows is then filled, with decap
cells wherever one fits and ``fill_2`` or ``fill_1`` elsewhere (see the
floorplan document, Decap), before any wire is drawn. Detailed routing runs with its thread count
fixed at 4, because its result depends on the count. The database and DEF
are written before any extraction, which would drop the router's patches.

Finishing
---------

The rows were filled in the routing stage, and the stage stops if the
routed block holds no decap or fill. No decap is placed after routing, where
it can break spacing to the wires. The global supply connections of the
power grid are applied once more, and the placement is checked. The final
netlist leaves out the fill, tap and decap cells, which have no logic, and
keeps the spares, whose outputs are open.

The GDS is streamed from the final DEF with the technology, cell and macro
LEFs, and every placed cell takes its layout from the kit's GDS. Block pins
come out on datatype 16, and they are copied to the drawing datatype 20 so
that a parent's wires reach them. The stream fails if a placed cell has no
layout or a via of the routing has no definition.

Hand-off views
--------------

Each Liberty view is written in a session of its own, with only that
corner's library loaded, because a session with several corners gives the
fast view the slow clock-to-output delays. Each mode has views of its own.
The functional views are timed from the functional constraints of the
layout, and the shift views from the shift constraints, each less its
``set_driving_cell`` lines, since a driving cell on the clock port would be
counted into every arc of the model. Separate views were chosen over one
view with both modes' arcs under conditions, because the functional
constraints hold ``scan_en`` at 0 and cut the scan ports while shift times
them, so the two modes' arcs differ in kind and a top level selects one
mode at a time. Both grades' shift constraints differ only in the bound on
the crossings inside the block, which no arc of the model holds, so one
shift view a corner serves both grades. Parasitics are extracted from the
routed metal with the kit's rules in the functional session, and the shift
session reads them. Each session lists the libraries that it timed with in
``CORNER.libraries`` or ``shift_CORNER.libraries``.

The constraint views are written in a session of their own for each speed
grade, mode and corner, from the grade's constraints, the routed block and
that corner's parasitics. The timing views do not depend on the clock
period, so both grades share them (the integration notes give the evidence).
The constraints are run once with every constraint command recorded, and
each call is then written out with its objects by name and its reason
comment from the constraints. A port delay that counts from a register's
clock arrival is written as a delay from the clock edge, with the arrival at
that corner added to it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sepiolite_enc.lef``
     - abstract of the block, each used layer blocked over the die
   * - ``sepiolite_enc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner, functional mode
   * - ``sepiolite_enc_shift_slow.lib``, ``_shift_typical.lib``, ``_shift_fast.lib``
     - timing model of each corner, scan shift
   * - ``sepiolite_enc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of each corner
   * - ``sepiolite_enc.v``
     - final netlist
   * - ``func_slow.sdc``, ``shift_slow.sdc``, and the same for ``_typical`` and ``_fast``
     - constraints of each mode at that corner, every value a number, 80 MHz
   * - ``f100/func_slow.sdc``, ``f100/shift_slow.sdc``, and the same for ``_typical`` and ``_fast``
     - the same at 100 MHz

Metal-only changes
------------------

A change after routing is made in metal alone, from the spare cells and the
revision's tie cells of the routed block. Each change ``NAME`` has two files
in ``eco/``: a patch of ``rtl/`` and ``tb/`` (``NAME.patch``), which make
applies to a copy in ``build/eco/NAME/src``, and the same change in cells,
an edit list (``NAME.eco``), which the ECO stage (``flow/eco.tcl``) applies
to ``6_final.odb`` of the base. The copy is synthesized into
``build/eco/NAME/synth``, the stage writes ``build/eco/NAME/backend``, and
the GDS, picture and views are made there by the rules of the base.
``ECO_CHANGE`` selects the change, and ``make eco`` applies the rehearsal
change, ``rehearsal``, unless told otherwise. It is derived for the 2.2
base and signed off at 100 MHz under
``signoff/sepiolite_enc_rehearsal_f100.toml``, frozen against the base
built in the same run. Release 2.1's change and configurations are not on
this branch, and commit 043e4e8 builds and signs off release 2.1.

The frozen design's RTL, bench and scripts stay as they are, so make always
rebuilds the base of release 2.0, and ``make base-digest`` compares a digest
of its DEF with the one taken from a build of 2.0's own commit (see Base of
a metal-only release). Each change's stages follow a digest of its patch and
edit list, ``build/eco/NAME/change.sha256``, which is rewritten only when
their content changes. A change's sign-off configurations name its own
folder, so that no configuration can read another change's layout.

The edit list has one statement a line, and ``#`` starts a comment. Names are
written as the netlist writes them, and a pin is ``INSTANCE/PIN`` or
``LABEL/PIN``.

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``spare LABEL KIND near INSTANCE``
     - takes the unused spare of that kind (``inv``, ``buf``, ``nand2``,
       ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``dffr`` or ``dff``) whose
       centre is nearest to the instance, or to a spare taken earlier in the
       list, and names it ``LABEL``
   * - ``connect PIN pin INSTANCE/PIN``
     - moves the pin onto the net that the other pin has in the base
   * - ``connect PIN net NAME``
     - moves the pin onto a new net, made by the first statement that names it

A spare is unused while none of its outputs has a net. Nets are read from
the base before any edit, so two statements can swap the nets of a tie
cell's ``HI`` and ``LO`` pins. Pins that the list does not name keep their
nets, so a spare flop stays on its group's tie net at ``SCE`` and ``SCD``
and out of the scan chains. A new register's output net is given the name
that synthesis gives the register's output, so that the equivalence check
pairs the spare flop with the register of the patched RTL.

The stage lifts ``dont_touch`` from the spares and their tie nets for the
edits alone. It fails if a touched net is left with other than one driver.
The wires of every touched net are then removed, and the nets are routed
again in an incremental global route and a detailed route with 4 threads,
which cures antennas with metal bridges and adds no cell. The stage fails
if any cell differs from the base in master, orientation or place, or if a
routing or antenna violation is left. ``6_eco.rpt`` lists the spares used,
the nets touched and every net whose wires differ from the base, with the
stage's time.

Release 2.1's edit list swaps the nets of the ``HI`` and ``LO`` pins of the
tie cells of revision bits 1 and 2, and uses no spare. Each swap touches two
nets: the bit's net, which moves to the other pin, and the open net of the
unused output, which has one pin and no wire.

Base of a metal-only release
----------------------------

A metal-only release keeps the base layers of the release before it, whose
masks are taken as made. The sign-off's ``frozen`` check compares the
change's layout with the base built in the same run, so the base itself is
compared with the earlier release by ``scripts/def_digest.py``. It reads the
routed DEF and hashes, each sorted and free of time stamps:

* the outline: the header, the die area and the rows;
* the cells and, apart, the fill, decap and tap cells: name, master, status,
  place and orientation;
* the pins, every entry of the DEF's pin section;
* the base layers, every ``li1`` and ``mcon`` shape of the wiring and of
  the via definitions.

``runs/base_2_0.digest`` holds the digest of a build of a clean clone of
release 2.0's commit, 1c08a3f, with the tool versions. ``make base-digest``
fails if the base of the present build differs in any section, and ``make
base-digest-fault`` moves one cell of a copy by one site and fails unless
the digest then reports the cells alone as different.

Checks of a change's build
--------------------------

Each own check of the project also runs on the change's build, from its own
files: the scan shift simulation on its final netlist, the equivalence of
that netlist with the patched RTL, the four-state reset check on the patched
RTL and bench, the floorplan and scan check on its routed DEF and the view
read-back of its views at both grades. They are the targets
``eco-scan-shift``, ``eco-equiv``, ``eco-xcheck``, ``eco-check-floorplan``
and ``eco-check-views``, and ``make signoff`` runs them with the base's. The
equivalence takes a copied clock gate for its original, since the clock
tree stage copies some gates. The floorplan and scan check reads a routed
DEF as it reads a placed one, except that a wire segment of one point is
taken for a via, which every ``li1`` pin needs.

Scan shift simulation
---------------------

The simulation runs the final netlist, or the placed one before routing,
with the kit's functional cell models and the SRAM models, in shift mode
(``test_mode`` and ``scan_en`` at 1, both resets at 1). Flops and latches
take a delay of 1 ns and combinational cells none, so the zero-delay clock
tree cannot race the data.

The chains are traced first, from each ``scan_in`` port through the ``SCD``
pins and any buffers or inverters to its ``scan_out`` port. The trace fails
if a chain forks, breaks or ends on another port, or if a scan flop is on no
chain, and each traced length must equal the one in the stitching step's log.
Spare flops are the exception: they must be on no chain, with ``SCE`` and
``SCD`` on their group's tie net.
Both clocks then run in phase at the 50 ns shift period. Each chain is fed a
pseudo-random stream of its own for its length plus 64 cycles, and from the
cycle in which the first bit reaches its output the output must repeat the
stream, inverted where the trace found an odd number of inverters. The
stream carries zeros through the reset synchronizers' flops, and the
simulation also fails if any of them never held a 0, since a synchronizer
that did not pass its reset pin through in test mode would then clear the
chains.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``cts``
     - ``4_cts.odb`` and the clock tree reports
   * - ``route``
     - ``5_route.odb`` and the routing reports
   * - ``finish``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.png``
   * - ``gds``
     - ``6_final.gds``
   * - ``views``
     - every file under ``views/``
   * - ``check-views``
     - the views read back at the top level and against the layout for each
       grade, and a failing exit code on any difference beyond its tolerance
   * - ``check-views-faults``
     - the same check on eight damaged copies of the views, one of them a
       shift view without ``scan_in[0]``'s arcs, failing if any copy passes
   * - ``check-views-top``
     - each port's slack at a stand-in top level through the abstract and
       each mode's Liberty and constraint views, both grades, failing on a
       negative slack or a port that its mode times with no timed path
   * - ``check-views-top-fault``, ``check-views-top-2.0``
     - the same check on views whose slow shift view lacks ``scan_in[0]``'s
       arcs, and on release 2.0's views built from its own commit, each of
       which must fail at its port
   * - ``scan-enable-timing``
     - ``scan_enable/summary.txt``, the worst setup and hold from
       ``scan_en`` and the slowest edge on its tree at each corner and grade,
       with the worst paths
   * - ``clock-report``
     - insertion, skew and depth of each tree by kind of sink (the pixel
       input taps apart), the port registers' arrivals, and where each level
       comes from
   * - ``pin-compare``, ``pin-compare-fault``
     - the outline and pins of the routed DEF against release 2.0's digest,
       and the same on a copy with one pin moved, which must fail
   * - ``scan-shift``
     - ``scan/result.txt``, and a failing exit code on any mismatch
   * - ``port-paths-final``
     - ``6_final.ports.rpt``, the port paths' slack and length at the slow
       corner with extracted parasitics
   * - ``eco``
     - the patched copy, its synthesis, and the ECO stage's ``6_final``
       files, GDS, picture and views in ``build/eco/NAME``
   * - ``eco-signoff``, ``eco-signoff-f100``
     - the change's whole sign-off at 80 and at 100 MHz in
       ``build/signoff-NAME`` and ``build/signoff-NAME-f100``, from
       ``signoff/sepiolite_enc_NAME.toml`` and
       ``signoff/sepiolite_enc_NAME_f100.toml``
   * - ``base-digest``, ``base-digest-fault``
     - the base's digest against release 2.0's, and the same on a copy with
       one cell moved, which must fail
