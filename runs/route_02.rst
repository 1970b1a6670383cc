Runs 18 and 19: SRAM input slew
===============================

The SRAM views set 0.04 ns as the limit on the address and mask pins, and
their tables stop at that input slew. No cell drives so fast a slope, so the
kit's run-time views used to drop the limit, and only the constraints'
design-wide 0.75 ns bounded those nets. The views' own default limit,
0.5 ns, was seen to bind nothing: with it lowered to 0.3 ns in a copy, the
timer still reported no pin over its limit. ``set_max_transition`` takes no pins or nets, so the
run-time views now carry 0.5 ns on every SRAM input instead, and every
repair of design rules in the flow works to it. Synthesis gave the same
netlist with either view.

Run 18 took the unchanged flow (bba2267) from placement through the views.
Its layout equals that of run 13 (371,111 um2 of cells, 1.595 m of wire).
Run 19 took this branch's flow, with the limit, the frozen outline and the
pixel port guide of run 17, the same way. Slews are the slowest rise or fall
at each kind of SRAM input, at ss with parasitics extracted with the
maximum rules, as ``6_final.sram_slew.rpt`` now gives them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Run 18 (ns)
     - Run 19 (ns)
   * - ``addr0``
     - 0.476 (TB2)
     - 0.300 (PY)
   * - ``addr1``
     - 0.416 (TB3)
     - 0.269 (OF)
   * - ``wmask0``
     - 0.404 (TB3)
     - 0.270 (TB1)
   * - ``din0``
     - 0.457 (OF)
     - 0.331 (TB1)
   * - ``csb0``
     - 0.365 (SQ1)
     - 0.251 (TB0)
   * - ``csb1``
     - 0.343 (TB0)
     - 0.231 (SQ1)
   * - ``web0`` (tied low)
     - 0.001
     - 0.001
   * - ``clk0``
     - 0.161 (OF)
     - 0.142 (TB3)
   * - ``clk1``
     - 0.149 (SQ0)
     - 0.142 (TB0)

Sign-off's electrical check, run on each layout with ``--only`` and its own
output folder, read the same worst pins a little lower::

   run 18  pass slew/func/ss_100C_1v60: 0 pins over; worst u_tb2.u_macro/addr0[7] 0.4691 ns (at most 0.75), u_tb0.u_macro/addr1[6] 0.446 ns (at most 0.75)
   run 19  pass slew/func/ss_100C_1v60: 0 pins over; worst u_py.u_macro/addr0[9] 0.2881 ns (at most 0.75), u_sq0.u_macro/addr0[4] 0.2849 ns (at most 0.75)

Before, no pin was over 0.5 ns, but nothing held them there. The repair
now leaves every SRAM input at 0.331 ns or less, about eight times the
tables' last slew, so the macros' timing at these pins is still an
extrapolation. The same flow without the pixel guide (run 17, seed 1)
reached 0.334 ns, so the change comes from the limit and not the guide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Worst setup slack, ss
     - +0.898 ns
     - +0.990 ns
   * - Worst hold slack, ff
     - +0.129 ns
     - +0.119 ns
   * - Overflow after global routing
     - 3 tracks
     - 2 tracks
   * - Router violations
     - 0
     - 0
   * - Cells, without fill and taps
     - 27,421, 371,111 um2
     - 27,397, 369,164 um2
   * - Wire length
     - 1.595 m
     - 1.598 m
   * - Slew, capacitance and fanout violations, ss
     - 0
     - 0

Slack here is from the flow's own extraction, one corner a session, with
the functional constraints. Sign-off read +1.015 and +0.127 ns for the
layout of run 18 in run 13. On run 19, sign-off's slack, clocks and
electrical checks passed (``--only slack,clocks,electrical``): setup
+1.098 ns at ss, hold +0.123 ns at ff, ``pix_tready`` +2.33 ns at ss, and
the port registers of ``clk`` within 0.165 ns of the mean clock arrival
(at most 0.5 ns), the guided pixel registers among them::

   pass setup/func/ss_100C_1v60: 1.0978 ns (at least 0), u_xform_ctrl.g_lane[1].u_col.u_pipe.pred_neg[1]$_DFF_P_/Q to u_xform_ctrl.g_lane[1].u_col.u_pipe.d[15]$_DFF_P_/D
   pass output_setup/func/ss_100C_1v60: 2.3257 ns (at least 0), u_pix_rx.pix_tready$_DFF_PP0_/Q to pix_tready
   pass port_skew/func/ff_n40C_1v95/clk: 0.048211 ns (at most 0.5), u_pix_rx.in_valid$_DFF_PP0_/CLK at 1.463, mean 1.511; 0 of 59 port registers over

On run 19 the checks that CI runs passed: ``make place``, ``make
check-floorplan`` (15 of 15), ``make equiv-placed`` (EQUIVALENT, exit 0) and
``make signoff-early`` (exceptions, constrained, sdc and placement passed).
The rest of sign-off (DRC, LVS, antennas, power, the benches and the other
checks) was not run on either layout, nor was the scan shift simulation.
