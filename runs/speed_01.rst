Run 47: release 1.2 timed at 10 ns, and run 48: the same RTL built at 10 ns
============================================================================

Run 47 is the plan of the 100 MHz grade. The routed database of release 1.2
(commit d5b1963, built again at four threads; its final DEF is the same byte
for byte at eight) was timed with ``constraints/func_f100.sdc``: a 10 ns
``clk`` with the port budgets unchanged, setup at ss_100C_1v60 with maximum
RC, hold at ff_n40C_1v95 with minimum RC, 5% OCV and the uncertainty of the
specification::

    make endpoint-table TABLE_SDC=constraints/func_f100.sdc

``scripts/endpoint_table.py`` takes the worst path of every failing endpoint
and sorts it by the unit of its register (the launching one for an output)
and by cause. A path to or from a port counts as the port budget, one
through an SRAM as the SRAM. Otherwise the clock is the cause where the
launch clock's lead over the capture clock, net of pessimism removal, is
larger than the miss. A path whose wire delay is over 30% of it counts as
wire, and the rest as logic depth. These are the project's extraction and
timer, not sign-off's, so a figure can differ from sign-off's by a few
picoseconds.

Setup at 10 ns: worst -1.573 ns, 265 failing endpoints, TNS -135.5 ns.
Hold at ff: no endpoint fails, worst +0.09 ns, as at 12.5 ns.

.. list-table:: Run 47, failing endpoints at ss_100C_1v60, by unit and cause
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst (ns)
     - Total (ns)
     - Worst path
   * - column lifting
     - logic depth
     - 103
     - -1.573
     - -80.5
     - ``g_lane[3].u_col.u_pipe.pred_neg[1]`` to ``d[14]``, 22 cells, 10.9 ns
   * - row lifting
     - logic depth
     - 24
     - -1.534
     - -17.5
     - ``u_row.u_pipe.pred_neg[0]`` to ``d[15]``, 24 cells, 10.7 ns
   * - output stage
     - port budget
     - 23
     - -1.341
     - -5.9
     - ``code_tready`` to ``u_out_fifo.spare_count[1]``, 10 cells
   * - set engine
     - logic depth
     - 52
     - -1.339
     - -21.3
     - ``u_upper.nodes8[1][21]`` to ``arm_octave3[0]``, 26 cells
   * - packer
     - logic depth
     - 4
     - -0.721
     - -2.5
     - ``queue_read[0]`` to ``cur_left[10]``, 21 cells
   * - pixel receiver
     - port budget
     - 16
     - -0.527
     - -4.0
     - ``u_pix_rx.pix_tready`` to ``pix_tready``; inputs from -0.379 (``pix_tvalid``)
   * - arithmetic coder
     - logic depth
     - 5
     - -0.309
     - -0.7
     - ``low_lps`` to ``low_q[8]``; the range loop ``range_q[7]`` to ``range_q[6]`` at -0.138
   * - set engine
     - clock skew and OCV
     - 22
     - -0.272
     - -1.4
     - ``u_arith_coder.credit[7]`` to ``u_dq.queue[0][4]``
   * - column lifting
     - clock skew and OCV
     - 11
     - -0.222
     - -1.1
     - ``u_xform_ctrl.ch_j[2][3]`` to ``g_lane[3].u_col.u_pipe.c[14]``
   * - row lifting
     - clock skew and OCV
     - 2
     - -0.171
     - -0.3
     - ``u_xform_ctrl.ch_j[2][3]`` to ``u_row.u_pipe.c[14]``
   * - packer
     - clock skew and OCV
     - 2
     - -0.156
     - -0.3
     - ``queue_read[0]`` to ``cur_left[6]``

No endpoint fails for wire or for an SRAM. The SRAM read capture keeps its
half period. The lifting pipes' adders were built as ripple chains, since
synthesis sizes each carry network to the clock that it is given, and at
12.5 ns a chain was fast enough. The clock tree inserts 4.18 ns on average
at ss (4.02 to 4.25 ns, nine to eleven cells deep, one clock gate), so the
OCV on a port path, where no part of the tree is shared, is about 0.4 ns.
The pixel port's registers were clocked 0.02 ns before the mean.

Run 48: the same RTL, synthesized and laid out at 10 ns
--------------------------------------------------------

Commit 198022c synthesizes and lays out with ``constraints/func_f100.sdc``
and changes nothing else. Synthesis gives 27,194 cells (25,920 at 12.5 ns),
its estimate missing 10 ns by 0.52 ns at ``pix_tready`` alone. On the
routed block:

.. list-table:: Run 48, failing endpoints at ss_100C_1v60
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst (ns)
     - Worst path
   * - pixel receiver
     - port budget
     - 10
     - -0.089
     - ``pix_tvalid`` to ``u_pix_rx.in_valid``
   * - row lifting
     - logic depth
     - 1
     - -0.080
     - ``u_row.u_pipe.far_sum[0]`` to ``pred_pos[19]``, 21 cells
   * - column lifting
     - clock skew and OCV
     - 1
     - -0.015
     - ``g_lane[1].u_col.u_pipe.far_sum[0]`` to ``pred_pos[19]``
   * - row lifting
     - clock skew and OCV
     - 1
     - -0.001
     - ``rw_tail2`` to ``u_row.u_pipe.near_sum[15]``

Setup worst -0.089 ns, TNS -0.55 ns; hold worst +0.05 ns at ff. The set
engine, packer, coder and coded stream close at 10 ns once synthesis builds
for it; ``code_tready`` still drives the spare count and credits, which the
coded stream's fix removes. The lifting pipes keep about 9 ns of adders
behind a register and have no margin. The pixel inputs miss because of the
input path: the port buffer stands 110 um from its pin (0.25 ns), hold
repair put a delay cell of 0.16 ns behind it, and the register is clocked
3.92 ns (early, ss) against the mean's 4.42 ns (late), the OCV on an
unshared 4.4 ns tree. The tree grew to 4.45 ns and eleven to fourteen cells.

The plan that follows: the coded stream's output registers and a
``pix_tready`` flop of its own in the RTL, faster lifting adders, and for the
pixel port a shorter tree and port registers that need no delay cell.
