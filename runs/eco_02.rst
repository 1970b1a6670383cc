Runs 73 and 74: the 2.0 base digest and a trial of release 2.1
================================================================

Run 73: digest of release 2.0's base
------------------------------------

A clean clone of 1c08a3f, release 2.0, was built with an empty ``HOME``::

    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= \
      bash -c 'make kit && make synth THREADS=4 && make finish THREADS=4'

It took five minutes to ``6_final.def``. ``scripts/def_digest.py`` read that
DEF and wrote ``runs/base_2_0.digest``, with the tool versions of
``make tool-versions``:

.. list-table::
   :header-rows: 1

   * - Section
     - Records
   * - outline (header, die area, rows)
     - 2,144
   * - cells (name, master, status, place, orientation)
     - 37,781
   * - fill, decap and tap cells
     - 241,534
   * - pins
     - 154
   * - base layers (``li1`` and ``mcon`` shapes)
     - 140,445

Every base-layer record is a ``li1`` to met1 via at a cell pin: the router
draws no ``li1`` wire, and the DEF defines no via with ``li1`` or ``mcon``.
The base of run 67, built from a clean clone of 0ec9e3d two days before,
gives the same digest in every section. ``make base-digest-fault`` moved the
first placed cell of a copy by one site (0.46 um) and the digest then
reported::

    FAIL base digest: cells differ from runs/base_2_0.digest

The target passes only on that line, so a crash or a missing digest fails
it too, as seen once before the digest was first written.

Run 74: release 2.1 on a working build
--------------------------------------

The change of release 2.1 was built and signed off on a working build whose
base was run 67's, at four threads, before any whole sign-off. ``make eco``
applied ``eco/revision_2_1.patch`` to a copy of ``rtl/`` and ``tb/``::

    -  localparam logic [7:0]  REVISION   = 8'h02;
    +  localparam logic [7:0]  REVISION   = 8'h04;

    -  localparam logic [31:0] ID_VALUE = 32'h5E10_0102;
    +  localparam logic [31:0] ID_VALUE = 32'h5E10_0104;

The first line is the RTL's revision, so that synthesis of the patched copy
and the equivalence checks see the value that the tie cells give; the second
is the bench's expected ``ID``, which the ``registers`` run compares. No other
line of the RTL or bench changes. The ECO stage then applied
``eco/revision_2_1.eco``, four ``connect`` statements that swap the nets of
the ``HI`` and ``LO`` pins of revision bits 1 and 2, in 7.9 seconds::

    eco: 4 nets touched: u_reg_file._047_, u_reg_file._052_, u_reg_file.g_revision\[1\].u_tie._1_, u_reg_file.g_revision\[2\].u_tie._1_
    eco: 2 nets rerouted, 0 of them untouched:
    eco: 0 routing violations, 0 antenna violations

The open nets of the unused outputs have one pin and no wire, so only the two
bits' nets were rerouted. ``make eco-net-slack`` finds no timing path
through any of the four nets at ss or ff, since a tie cell drives each; the
same script gives +6.639 ns through a pixel register's net, so it does read
paths where they exist.

Both sign-offs of the change (``make signoff-2.1`` and ``make
signoff-2.1-f100``, each at ``-j 3``, 55 minutes side by side) passed 30
checks and failed ``record`` alone, because ``runs/signoff.csv`` had no row
for the new levels yet. The ``frozen`` check found no change to the base
layers, pins or outline, and the goals read:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - 80 MHz
     - 100 MHz
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 8
     - 2
     - 2

The ``registers`` run of the patched bench passed on the patched RTL and on
the synthesized and final netlists, so ``ID`` reads ``0x5E10_0104`` on all
three. Mutant 107, whose proof ran out of time in the rehearsal's runs 62
and 69, was proved equivalent in both runs, and the counts were 29 of 30 and
18 of 20 over every bench, 26 of 30 (86.7%) and 18 of 20 by the design's own
bench.

Own checks of the change's build
--------------------------------

The scan shift simulation through all nine chains of the 2.1 netlist and the
four-state reset check of the patched RTL passed. The view read-back of the
2.1 views passed 30 of 30 items in each grade.

The equivalence of the 2.1 final netlist with the patched RTL first ended
with no answer::

    diagnosis: registers without partner (clock gates): candidate clone_1_u_code_pack_u_clock_gate_u_cell, candidate clone_1_u_pix_rx_u_gate_u_cell, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The clock tree stage copies clock gates (five of ``u_code_pack``'s and one of
``u_pix_rx``'s), and the checker pairs no copy with a gate of the RTL. Its
settings for copied gates did not help: taking copies for their originals
with paired registers stopped on the unpaired copies, and the settled mode
and gates read as enables both gave no answer again. The placed netlist has
no copies, which is why ``equiv-placed`` proves it. ``scripts/merge_gate_copies.py``
now merges each copy back into its original before the proof. It first
traces the copy's ``CLK``, ``GATE`` and ``SCE`` back through buffers and
inverters and fails unless each reaches the original's net with the same
parity. The copies' gate enables come from parallel inverters of one net
(``rebuffer9235`` and ``rebuffer9237`` on ``net9225``). With the six copies
merged the proof passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The copies themselves are therefore covered by that structural trace and not
by the proof. A copy whose ``GATE`` was moved to another net made the merge
fail, as it must.

The floorplan and scan check had only ever read the placed DEF. On the routed
DEF it first failed ``routing layers`` on the ``li1`` end of every pin's
via, which it read as a wire, and ``scan enable tree`` on the inverter pairs
that repair put into the tree, whose outputs it did not follow. Both
readings were corrected: a segment of one point is a via, and the tree is
followed through inverters with an even count required at each flop. The
check still fails a copy of the DEF with one ``li1`` wire added, and a copy
in which one flop's ``SCE`` hangs between the two inverters of a pair
(``scan_en reaches 8547 of 8548 scan flops``). Two items
then fail on the routed layout of release 2.1, and equally on release
2.0's:

.. list-table::
   :header-rows: 1

   * - Item
     - Placed design (run 67's build)
     - Routed layout, 2.0 and 2.1
   * - ``spare groups``: logic cells within 100 um of a group
     - all, at most 92.1 um
     - 33 beyond, at most 143.8 um (``u_pix_rx.in_data[0]``)
   * - ``scan enable tree``: at most 20 loads a net
     - at most 17
     - 21 nets above 20, at most 25 (``net9841``)

The spare cells are placed as blocks after global placement and legalized in
the clock tree stage. Two groups of the west strip (``spare_095`` and
``spare_120``, at x = 60 to 80 um) stood inside the pixel receiver's
placement region (x = 10.1 to 250.1 um), which is declared inclusive but of
which they are not members, and legalization moved each about 190 um east,
to x = 250 to 262 um, just outside the region's edge. The pixel port's registers and buffers then lie up to 144 um
from a group. The clock tree stage's repair also turned buffers of the
``scan_en`` tree into inverter pairs that each drive up to 25 loads; the
sign-off's slew, capacitance and fanout checks pass on them. Neither can be
changed in metal, so both stand in ``tb/pending`` as ``spare_reach_routed``
and ``scan_enable_fanout_routed`` until the base layers are next made. A fix
would place the spares of that strip outside the region, or make them its
members, and hold the tree's fanout in the repair.

The rehearsal change still builds, into ``build/eco/rehearsal``, with
``make eco ECO_CHANGE=rehearsal``, and its stage gave 10 nets rerouted, none
untouched, as in run 69.
