Run 42: the ECO stage qualified by a rehearsal change
=====================================================

The ECO stage was written against the routed block of run 40's flow and
qualified by the rehearsal change of ``eco/``: revision 0x03, and
``FRAME_ERR`` bit 15 as ``ERR_SEEN``, a flag set by the first framing error
since the core's reset. The change needs one revision bit, a spare
``dffr`` on ``clk`` and two kinds of spare gate (``nor2`` and ``inv`` for
the OR). The ECO files as merged in 9cf1320 ran in a build folder of their
own: ``make final``, ``make eco`` and then ``make eco-signoff
SIGNOFF_ARGS=--record``, at four threads. A fresh clone taken through
``make final`` and ``make eco`` gave the same base DEF, variant DEF and
patched netlist byte for byte.

The stage placed the flop on ``spare_029_dffr_0``, 32.5 um from
``u_reg_file.stat_ack``, whose leaf clock net (``clknet_leaf_47_clk``) and
reset net it took, and the gates on ``spare_029_nor2_0`` and
``spare_029_inv_1`` of the same group::

    eco: spare flag (dffr) is spare_029_dffr_0 at 1370.57 202.64 um, 32.5 um from u_reg_file.stat_ack$_DFFE_PP0P_
    eco: spare any_error (nor2) is spare_029_nor2_0 at 1374.71 199.92 um, 5.0 um from flag
    eco: spare next (inv) is spare_029_inv_1 at 1364.59 199.92 um, 6.6 um from flag
    eco: 10 nets rerouted, 0 of them untouched:
    eco: 0 routing violations, 0 antenna violations

The variant's sign-off gave SIGNOFF PASS with 29 checks passed (lock,
rebuilt, levels, faults and record not applicable) in 55.6 minutes.
``frozen`` kept the base layers, pins and outline, and ``equiv`` proved the
variant's netlist equal to the resynthesized patched RTL. It paired the
spare flop with the new register because the stage names the flop's output
net as synthesis names the register's output (``u_reg_file.err_seen``).
A first run without ``--record`` failed only on ``record``, since the record
held no row for the variant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 1 ``dffr``, 1 ``nor2``, 1 ``inv``, and the two pins of one revision
       tie cell
   * - Nets touched, rerouted
     - 11 touched, 10 rerouted, none of them untouched ones
   * - ``frozen``
     - 0 cells added, removed, resized or moved; ``nets_rerouted`` 10
   * - Worst setup at ss, hold at ff
     - +1.037 ns, +0.119 ns, equal to the base's
   * - ECO stage
     - 7.6 to 8.4 s, 2.4 s of it in detailed routing
   * - Variant's sign-off
     - 55.6 minutes at ``-j 4``

The patched bench passes every run on the patched RTL. It was seen to fail
on the unpatched RTL (``FRAME_ERR`` read 0x0001 where 0x8001 was expected)
and on an ``err_seen`` that resets to 1 (0x8000 after a core reset). The
stage's own checks were seen to fail on an edit list that gives
``_0009_`` a second driver and on an anchor instance that does not exist.

What the rehearsal shows and what it does not:

* It shows that a change of a few gates and one flop near the register
  file, with a revision bit, goes into metal and vias alone, is routed
  clean in seconds, and signs off with the base layers unchanged.
* The spare flop stays off the scan chains, so its faults are not tested
  by scan.
* It does not show a fix that needs more flops or gates than the nearest
  groups hold, a new clock gate, a new SRAM port, a wide bus, or a change
  far from any group. It does not show a change that breaks timing, since
  its paths have more than 9 ns of setup slack.
* The edit list names cells by their synthesis names, so a resynthesized
  base needs its list checked by hand.
* A rerun of the stage follows file times, so a comment in the edit list
  reruns it.
