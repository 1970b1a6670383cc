Run 40: spare groups, decap and the revision ties in the layout
===============================================================

The layout of f3cc545 was built from the 1.2 RTL (``ID.REVISION`` from
eight tie cells) with ``make final`` at four threads in about five minutes,
and signed off with every check that needs no bench run:
``signoff run ... --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``.
The verdict was SIGNOFF PARTIAL with all 22 checks passed, in 48 minutes,
of which DRC took 2,889 s. The bench, coverage, mutants, netlist simulation
and goals were left to the whole sign-off.

Three tries came before it:

* Spare groups placed as a block at the free point nearest each square's
  centre left 499 spare cells' centres inside a macro's 10 um keep-out,
  since a point just outside it takes a group of 24 um by four rows. The
  floorplan check failed on them. The free point is now chosen clear of
  the keep-out by half a group's size.
* Keeping the groups out of the edge channels' placement blockages as well
  left 403 logic cells beyond 100 um of a group (the farthest 274 um), all
  of them buffers of the macros' far pins in the channels. The edge
  channels keep their groups, and the channels' occupancy is 4.3%, under
  the floorplan's 5%.
* ``filler_placement`` with decap cells alone stopped on a gap of one site
  (DPL-0002). ``fill_2`` and ``fill_1`` end the list now, so they take only
  the gaps that no decap fits.

The floorplan check gained the spare groups check, and the scan shift
check now leaves the spare flops out of its chains. The first failed on
the placed DEF with a copy of the settings whose reach is 50 um::

    FAIL spare groups: 17010 logic cells lie beyond 50 um of a group, such as rebuffer796

and the second on a copy of the final netlist with the ``SCE`` of
``spare_000_dff_0`` moved to the next group's tie net::

    scan shift: the spare flop spare_000_dff_0 is not held to its group's tie net
    scan shift: FAIL (/tmp/scanbad/sim.log)

On the real inputs both pass, and ``make equiv``, ``make equiv-placed`` and
the scan shift simulation through all nine chains pass with the spares in
the netlists.

.. list-table:: Release 1.1 (run 37) against this build
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 40
   * - Logic cells, final (``placed_cells`` less spares)
     - 35,086
     - 34,362
   * - Spare cells
     - 0
     - 3,204 in 267 groups, 32,405 um2
   * - Decap cells
     - 0
     - 183,289, 2,201,471 um2
   * - Fill cells
     - 297,214
     - 20,323
   * - Utilization by the formula
     - 47.47%
     - 47.46% (the spares left out)
   * - Worst setup slack at ss
     - +0.901 ns
     - +1.037 ns
   * - Worst hold slack at ff
     - +0.103 ns
     - +0.119 ns
   * - Workload power at tt
     - 123.04 mW
     - 122.42 mW
   * - Leakage of decap at tt
     -
     - 0.6 uW (0.096 mW in all, as before)
   * - Static IR drop
     - 0.045%
     - 0.045%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Decap adds no static drop, since it draws no current, and its leakage at
tt (0.6 uW, read from the power check's instance table) is too small to
show in the total. The workload's power fell by 0.6 mW with the new
placement of the clock tree (10.29 mW against 10.93 mW).

The worst paths, taken from the sign-off's own reports by
``scripts/timing_excerpt.py``:

.. list-table:: func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells
   * - ``u_xform_ctrl.g_lane[3].u_col.u_pipe.pred_neg[1]$_DFF_P_``
     - ``u_xform_ctrl.g_lane[3].u_col.u_pipe.d[14]$_DFF_P_``
     - +1.037
     - 21
   * - ``u_xform_ctrl.g_lane[1].u_col.u_pipe.pred_pos[1]$_DFF_P_``
     - ``u_xform_ctrl.g_lane[1].u_col.u_pipe.d[14]$_DFF_P_``
     - +1.061
     - 21
   * - ``u_xform_ctrl.u_row.u_pipe.pred_neg[0]$_DFF_P_``
     - ``u_xform_ctrl.u_row.u_pipe.d[15]$_DFF_P_``
     - +1.086
     - 23
   * - ``code_tready``
     - ``u_out_fifo.spare_count[1]$_DFF_PP0_``
     - +1.184
     - 9
   * - ``u_xform_ctrl.u_row.u_pipe.pred_neg[0]$_DFF_P_``
     - ``u_xform_ctrl.u_row.u_pipe.d[13]$_DFF_P_``
     - +1.243
     - 21

The worst hold path at ff_n40C_1v95 is the same in both modes, the scan
path from ``u_out_fifo.length_slot[0]`` to ``u_of.rdata1[10]`` with no cell
between (+0.119 ns). In ``shift`` the worst setup paths at ss are the
configuration crossings under their maximum delay (+10.356 ns from
``u_reg_file.shadow[10]`` to ``u_reg_file.cfg_enable``).

The picture shows the groups in red over decap in green, logic in grey and
the macros in blue.

.. image:: ../doc/spares.png
   :alt: spare groups on a 130 um grid over the decap, logic and macros

Not checked in this run: the bench on RTL and netlists, coverage, mutants,
the goals and the view read-back (run 41 read the views back on the same
flow).
