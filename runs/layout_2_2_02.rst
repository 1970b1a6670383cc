Release 2.2 layout, run 92
==========================

Run 92 is a series of builds in one build folder, at four threads, from
commit eafa068 to commit 8db4728, each judged by the sign-off's timing
checks alone (``--only slack,clocks,electrical,sdc,constrained,exceptions``
at 100 MHz, ``slack,clocks,electrical,constrained`` at 80 MHz) and by the
project's view checks. A build from the synthesized netlist to the views
took three to four minutes on this machine. None of the builds is a whole
sign-off.

Scan enable in shift
--------------------

With ``scan_en`` no longer held by case analysis in shift, the first build
showed three faults that the case analysis had hidden.

* The ``scan_en`` tree's upper nets had up to 1.6 ns of slew at ss against
  the 0.75 ns limit. Two buffers above the leaves drove 16 each across half
  the die. Each buffer above the leaves now drives four, and one buffer
  beside the port drives the root, since the root stands mid-die and the
  port net alone reached 0.758 ns. The slowest edge on the routed tree is
  0.657 ns at ss.
* ``scan_en``'s delay against ``hk_clk`` reached the ``clk`` flops as a
  crossing path, bounded by the crossings' 10 ns, and read -18.44 ns. Each
  clock's pairing with the other is bounded by the 50 ns test period with no
  hold relation. A full false path there failed the sign-off's
  ``constrained`` check (no bound on 8,423 crossing paths), and a bound with
  ``-ignore_clock_latency`` read 0.65 ns optimistic through the shift views,
  since the timing model holds the capture clock's latency in its arcs. The
  bound now counts clock latency.
* A net behind an antenna buffer ended at 0.756 ns against 0.75 ns at ss.
  The routing stage's design repair keeps 10% of each slew limit.

.. code-block:: text

   scan_en tree: slowest slew 1.618 ns at scan_en_l1_29_buf/A      (first build)
   scan_en tree: slowest slew 0.758 ns at scan_en_l5_0_buf/A       (four a buffer)
   100_slow     slew     0.6570 ns  scan_en_l3_5_buf/A, 9247 tree loads
   100_slow     setup  +22.2896 ns  u_reg_file.u_bank_gate.u_cell/SCE (hk_clk)
   100_fast     hold    +0.8037 ns  u_xform_ctrl.g_lane[1].u_col.u_pipe.out[1]$_DFF_P_/SCE (clk)

Shift views
-----------

The shift views' read-back first failed on the ``scan_*`` outputs at ss, by
4.0 ps against a tolerance of 3.5 ps. The scan outputs were driven by
``buf_1`` cells, with a 0.42 ns edge at the top's load, which repair had
left small because shift has tens of nanoseconds of slack there. They now
keep a ``buf_4``, and the largest difference on those rows is 0.4 ps.

Pixel port
----------

Each change above moved the placement and the tree, and the pixel port's
margins moved with them. The rows below are in build order.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup at ss, 100 MHz
     - Hold at ff
     - ``pix_tready`` through the views, 100 MHz, ss
   * - scan enable tree and bounds
     - +0.181
     - +0.066
     - -0.015
   * - ready register on the branch net above its leaf
     - +0.216
     - +0.049
     - +0.125
   * - the same behind a ``clkbuf_4`` of its own, routing repair with a
       10% slew margin
     - +0.230
     - +0.048
     - +0.035
   * - pixel inputs' tap an eight-fold buffer
     - +0.139
     - +0.083
     - +0.028
   * - pixel inputs on two four-fold taps
     - not run
     - not run
     - -0.026
   * - ready register back on its leaf, the buffer before its port buffer
       taken out, the port buffer held at ``buf_6``
     - +0.150
     - +0.077
     - +0.068
   * - each pixel pair on a row of its own, locked before the taps
     - +0.164
     - +0.074
     - +0.069

The ready register on the branch net itself broke the clock slew limit at
tt (188 ps against 150 ps), and its lighter leaf took hold from the pixel
inputs. With its own tap, the views' figure moved from +0.028 to -0.026 ns
when only the input taps changed, so the tap was dropped for the data
side. Timing-driven placement had put a ``clkbuf_2`` of 0.21 ns between the
register and its port buffer, and repair had left the port buffer a
``buf_2``. The register now drives a ``buf_6`` directly, and that net takes
no repair cell.

The worst pixel input, ``pix_tdata[8]``, read 45 ps below the others. Its
register stood 8.6 um from its buffer, because its pin lies within a row of
``pix_tlast``'s and the legalizer moved one of the overlapping pairs. Each
pair of buffer and register now takes the free row nearest its pin, or a
second column, and the pairs are locked before the taps are legalized. The
input setup at ss, timed with the views' parasitics, went from +0.205 to
+0.268 ns at ``pix_tdata[8]``.

Result
------

On the build of 8db4728:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 91
     - Run 92
   * - worst setup at ss, 100 MHz (sign-off)
     - +0.208 ns
     - +0.164 ns
   * - worst setup at ss, 80 MHz (sign-off)
     - +2.708 ns
     - +2.664 ns
   * - worst hold at ff (sign-off)
     - +0.059 ns
     - +0.074 ns
   * - ``pix_tready`` at 100 MHz, ss, through the views
     - +0.012 ns
     - +0.069 ns
   * - ``clk`` mean insertion at ss, flops
     - 3.823 ns
     - 3.821 ns
   * - ``clk`` flop skew at ss, taps apart
     - 0.480 ns with the tap
     - 0.264 ns (0.42 ns with the taps)
   * - ``make check-views-top``
     - 72 shift rows without a timed path
     - passed, 2,432 port checks in 12 sessions
   * - ``make check-views`` (both grades)
     - not run
     - 37 of 37 at each grade

The sign-off's ``electrical``, ``slack``, ``clocks``, ``constrained``,
``sdc`` and ``exceptions`` checks pass at 100 MHz, and the first four at
80 MHz. ``make check-views-top-fault`` fails at ``scan_in[0]`` in shift at
the slow corner in both grades, as it must, and ``make check-views-top-2.0``
still fails release 2.0's views at ``pix_tready`` (-0.145 ns).
``check-floorplan-routed`` passes 15 of 15 (most loads on one ``scan_en``
net 17, 684 tree buffers) and ``pin-compare`` finds the outline and pins
equal to release 2.0's.

Not run on this series: DRC, LVS, power, IR drop, the benches, equivalence
and the rehearsal's sign-off, which the whole sign-off of run 93 runs.
