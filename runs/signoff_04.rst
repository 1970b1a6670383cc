Run 09: signed off from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
acfe4a5 (RTL as of 7df1a2b) in 25.5 minutes with four threads: memory
set-up, synthesis, floorplan, power grid, placement with scan, clock trees,
routing, finishing, GDS, views, the whole sign-off in ``func`` and
``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then the
floorplan and scan check, the scan shift simulation and the four-state
reset check. Its figures are recorded in ``signoff.csv``.

::

    PASS  rtl          6 of 6 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_tile_cycles=4014 bench_set_test_cycles=4 synth_cells=21017
      die_area_um2=4.9924e+06 core_area_um2=4.8922e+06 cell_area_um2=3.7111e+05
      wire_length_um=1.5953e+06 power_mw=117.04 period_ns=12.5
      setup_slack_ns=1.0148 hold_slack_ns=0.12731
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss (ns)
     - Setup at tt (ns)
     - Setup at ff (ns)
     - Hold at ss (ns)
     - Hold at tt (ns)
     - Hold at ff (ns)
   * - ``func``
     - +1.015
     - +2.806
     - +3.238
     - +0.397
     - +0.216
     - +0.127
   * - ``shift``
     - +10.206
     - +11.395
     - +11.862
     - +0.397
     - +0.216
     - +0.127

Coverage was 98.7% of lines and 98.3% of branches; the mutant draw caught
28 of 30 and 18 of 20 (4 proved equivalent). The register-by-register RTL
comparison passed with the 365 registers of run 08 left to its random runs,
as the sign-off configuration explains. Everything that involves the SRAMs
rests on their typical timing view with a 10% derate and on a 6 mW budget a
macro, so those figures are estimates. The static drop (0.045%, 0.81 mV) is
with the block fed over all its met5 supply pins, and the chip's own drop
adds to it.

The worst setup paths at ss_100C_1v60 are the column lanes' lifting adders
(a predictor register to the high-pass result, and a delayed sample to a
partial sum), all inside one lane, so the wire between units is not what
binds:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
   * - +1.015
     - ``g_lane[1].u_col.u_pipe.pred_neg[1]``
     - ``g_lane[1].u_col.u_pipe.d[15]``
   * - +1.041
     - ``g_lane[0].u_col.u_pipe.d1[1]``
     - ``g_lane[0].u_col.u_pipe.partial[17]``
   * - +1.072
     - ``g_lane[2].u_col.u_pipe.pred_pos[3]``
     - ``g_lane[2].u_col.u_pipe.d[15]``

The worst hold paths at ff_n40C_1v95 (+0.127 ns) run from the pixel
receiver's hold slots into the row unit's window, and from the output stage
into the output FIFO wrapper. The kit's DRC deck found no violation, the
router's checker no marker, and LVS no difference, so there is no class of
violation to explain.
