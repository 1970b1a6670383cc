Run 43: whole sign-off of release 1.2, and run 44: its ECO rehearsal
=====================================================================

Commit b4ee238 holds release 1.2: the revision field of ``ID`` from eight tie
cells, 267 spare groups, decap in the rows, and the ECO stage with its
rehearsal change. The layout was built again from the RTL on the frozen
outline, since the RTL changed and the spares and decap change the base
layers. A clean clone ran with an empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record

The make target built the block, applied the rehearsal to the routed block
in ``build/eco``, and ran both sign-offs side by side, each with four
threads. It took 62 minutes 51 seconds and gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks passed: check-floorplan scan-shift xcheck check-views equiv equiv-placed eco-scan-shift

Run 43 is the block's sign-off and run 44 the variant's. The lock was not
compared, since the clone has no lock beside it. The figures of both went
into ``runs/signoff.csv``. Every figure of the block equals that of run 40,
which had the same flow and RTL, and the two pictures are the same pixel for
pixel. The view read-back passed 27 of 27 items, with its smallest margin
0.5 ps on the coded stream's input hold at ff_n40C_1v95 (a difference of
-0.7 ps against a tolerance of 1.2 ps). Run 41 found the cause of the
offset that the view step corrects, and the margin is not widened.

Run 44's ``frozen`` check kept the base layers, pins and outline: no cell
added, removed, resized or moved, and 10 nets rerouted. Its ECO stage took
7.6 s. Its worst setup and hold slack equal the block's, and its bench
reached 98.9% of the patched RTL's lines and 98.1% of its branches.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of run 37 (a clean checkout of f18d4df).
Cells by kind come from the final DEF by ``scripts/cell_kinds.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 37)
     - Release 1.2 (run 43)
   * - Cells after synthesis
     - 25,964
     - 25,910
   * - Logic cells in the final layout, with buffers and the tree
     - 35,086
     - 34,362
   * - Spare cells
     - 0
     - 3,204 (267 groups), 32,405 um2
   * - Decap cells
     - 0
     - 183,289, 2,201,471 um2
   * - Fill cells
     - 297,214, 2,267,690 um2
     - 20,323, 33,331 um2
   * - Taps
     - 37,082
     - 37,082
   * - Utilization by the specification's formula
     - 47.47%
     - 47.46% (spares left out)
   * - Sign-off's ``utilisation_pct`` (taps and spares counted)
     - 49.67%
     - 50.34%
   * - Worst setup slack, ss_100C_1v60 (ns)
     - +0.901
     - +1.037
   * - Worst hold slack, ff_n40C_1v95 (ns)
     - +0.103
     - +0.119
   * - Power on the workload, tt_025C_1v80 (mW, estimate)
     - 123.0
     - 122.4
   * - Leakage, tt_025C_1v80
     - 0.095 mW
     - 0.096 mW, of which decap 0.6 uW
   * - Static drop, VSS and VDD
     - 0.045%, 0.040%
     - 0.045%, 0.040%
   * - ``tile_cycles``, ``tile_cycles_max``, paced period
     - 3,987, 4,096, 4,096
     - 3,987, 4,096, 4,096
   * - ``set_test_cycles``
     - 4
     - 4
   * - Coverage, lines and branches
     - 98.9%, 98.1%
     - 98.9%, 98.1%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - View read-back, smallest margin
     - 0.1 ps
     - 0.5 ps

The synthesized netlist has 54 fewer cells. The register file grew from
428 to 435 cells with its eight tie cells, and the units whose RTL did not
change moved by a few cells each, the set engine most (15,158 to 15,112).
The layout holds 724 fewer logic cells, its setup slack is 136 ps better,
and the clock tree takes 0.6 mW less. These follow from the new netlist
and placement and were not traced further. The decap's leakage is too small to show in the
total, and decap draws no static current, so the drop is unchanged.

Worst paths
-----------

Taken from the sign-off's own reports by ``scripts/timing_excerpt.py``. The
worst paths of run 43 are those of run 40.

.. list-table:: func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_xform_ctrl.g_lane[3].u_col.u_pipe.pred_neg[1]$_DFF_P_``
     - ``u_xform_ctrl.g_lane[3].u_col.u_pipe.d[14]$_DFF_P_``
     - clk
     - +1.037
     - 21
   * - ``u_xform_ctrl.g_lane[1].u_col.u_pipe.pred_pos[1]$_DFF_P_``
     - ``u_xform_ctrl.g_lane[1].u_col.u_pipe.d[14]$_DFF_P_``
     - clk
     - +1.061
     - 21
   * - ``u_xform_ctrl.u_row.u_pipe.pred_neg[0]$_DFF_P_``
     - ``u_xform_ctrl.u_row.u_pipe.d[15]$_DFF_P_``
     - clk
     - +1.086
     - 23
   * - ``code_tready``
     - ``u_out_fifo.spare_count[1]$_DFF_PP0_``
     - clk
     - +1.184
     - 9
   * - ``u_xform_ctrl.u_row.u_pipe.pred_neg[0]$_DFF_P_``
     - ``u_xform_ctrl.u_row.u_pipe.d[13]$_DFF_P_``
     - clk
     - +1.243
     - 21

.. list-table:: func: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_out_fifo.length_slot[0]$_DFFE_PP0P_``
     - ``u_of.rdata1[10]$_DFFE_PP_``
     - clk
     - +0.119
     - 0

.. list-table:: shift: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_reg_file.shadow[10]$_DFFE_PP_``
     - ``u_reg_file.cfg_enable$_DFFE_PP0P_``
     - path delay
     - +10.356
     - 1
   * - ``u_reg_file.shadow[6]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[2]$_DFFE_PP1P_``
     - path delay
     - +10.383
     - 1
   * - ``u_reg_file.shadow[0]$_DFFE_PP_``
     - ``u_reg_file.cfg_min_plane[0]$_DFFE_PP0P_``
     - path delay
     - +10.434
     - 1
   * - ``u_reg_file.shadow[3]$_DFFE_PP_``
     - ``u_reg_file.cfg_min_plane[3]$_DFFE_PP0P_``
     - path delay
     - +10.445
     - 1
   * - ``u_reg_file.stat_held[44]$_DFFE_PP_``
     - ``u_reg_file.status_tiles_in[4]$_DFFE_PP0P_``
     - path delay
     - +10.446
     - 1

.. list-table:: shift: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_out_fifo.length_slot[0]$_DFFE_PP0P_``
     - ``u_of.rdata1[10]$_DFFE_PP_``
     - clk
     - +0.119
     - 0


In ``shift`` the worst setup paths are the configuration crossings under
their maximum delay, and the worst hold path in both modes is a scan path
with no cell between its flops.

Pictures
--------

.. image:: ../doc/layout.png
   :alt: routed layout of release 1.2

.. image:: ../doc/spares.png
   :alt: spare groups on a 130 um grid over the decap, logic and macros

Not checked
-----------

The lock comparison, which needs the lock beside the checkout. The scan
capture, dynamic drop and SRAM timing beyond the typical view, as in
release 1.1. The spare flops' own faults, since they are off the chains.
