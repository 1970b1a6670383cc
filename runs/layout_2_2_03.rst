Runs 98 to 100: the layout of the four RTL mends
================================================

The mends of run 97 change the set engine, the packer and the register
file, so the block was laid out again from synthesis, in the working build
folder, with ``make kit final`` at four threads, and judged with ``signoff
run --only slack,clocks,electrical`` at each grade, the views' top-level
check, the routed floorplan and scan check and the clock report. No whole
sign-off ran.

Run 98: the set engine's and register file's mends
--------------------------------------------------

The clock tree stage stopped::

    Error: 4_cts.tcl, 281 cts: pixel input registers on more than one leaf,
    clknet_leaf_0_u_pix_rx__001_ and clknet_leaf_1_u_pix_rx__001_

The tree builder had put 12 of the 15 pixel input registers on one leaf of
the receiver's clock and 3 on another. The stage now hangs both taps on the
leaf that holds most of them (201e821). The layout then reached the views,
but the 100 MHz sign-off failed two checks::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/ss_100C_1v60: 19 pins over; worst
            u_code_pack.u_clock_gate.u_cell/SCE 4.944 ns (at most 0.75)
            fail capacitance/shift/ss_100C_1v60: 1 pins over; worst _1234_/Y 689.3 fF
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 229.63 ps (at most 150),
            u_sq0.read_issued$_SDFF_PP0_/CLK; 21 of 8554 pins over

Synthesis had put an inverter pair on ``scan_en`` ahead of the 16 clock
gates' test enables, so the layout's ``scan_en`` tree, built from the port's
loads, saw only the pair's input, and one inverter drove all 16 pins across
the die. The synthesis script now holds ``scan_en`` unbuffered (054623b).
The clock slew came with a macro clock moved onto its capture flops' leaf,
which the next build did not need.

Run 99: 201e821, with ``scan_en`` unbuffered
--------------------------------------------

``slack``, ``clocks`` and ``electrical`` passed at 100 MHz: setup +0.164 ns
at ss (``pix_tuser``), hold +0.079 ns at ff. The views' top-level check
passed its 2,432 port checks (``pix_tready`` hold +0.069 ns at ff).

Run 100: 1b49a64, all four mends
--------------------------------

With the packer's run writer (105 flops more) the same flow gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 99
     - Run 100
     - Goal or limit
   * - Setup at 100 MHz, ss
     - +0.164 ns (``pix_tuser``)
     - +0.090 ns (``pix_tuser``)
     - at least +0.15 ns
   * - Hold, ff
     - +0.079 ns
     - +0.082 ns (``pix_tdata[7]``)
     - at least +0.05 ns
   * - Setup at 80 MHz, ss
     -
     - +2.590 ns
     - at least 0
   * - ``clk`` mean insertion at ss
     - 3.58 ns, 9 to 12 cells
     - 3.945 ns, 10 to 11 cells
     - at most 4.0 ns
   * - Synthesis cells
     - 26,324
     - 26,730
     - at most 42,000

``slack``, ``clocks`` and ``electrical`` pass at both grades, the views'
top-level check passes (no negative port; ``pix_tready`` hold +0.077 ns at
ff) and so does the routed floorplan and scan check (15 of 15, spares within
92.4 um, at most 17 loads a ``scan_en`` net). The project's 100 MHz goal on
setup fails at the pixel input ``pix_tuser``::

    u_set_engine.g_front[0].u_quad.slot_loaded[2][0]$_DFF_PP0_/CLK  3.9787 (reference)
    input8358/X (clkdlybuf4s50_1)   0.7318   12.8387
    pixel_input_tap_0/X             0.2662   13.7514  (capture clock)
    slack (MET)                              0.0902

The tree is one level deeper, so the reference arrival that the port budget
counts from moved later by 0.38 ns while the pixel registers' capture clock
moved by 0.30 ns. Setup and hold at the pixel inputs together keep 0.172 ns
against 0.243 ns in run 99, which is less than the two goals' 0.20 ns, so no
choice of the pixel taps alone can meet both. The next attempt must bring the
tree back to the depth of run 99, from the tree report, before the pixel
taps are set again.

A skew bound of 0.37 ns in place of 0.3 ns, tried on run 100's placement
because the builder reported keeping back 0.289 ns of the 0.3 ns, gave the
same tree (latency 3.469 to 3.723 ns at the builder's estimate, 10 to 11
levels), so the bound is not what adds the level, and the change was not
kept.

Runs 101 and 102: the leaf size of the ``clk`` tree
---------------------------------------------------

The builder's own report shows where the level came from. In run 99 it made
545 buffers and leaves of mostly 21 to 36 flops (latency 3.207 to 3.431 ns
at its estimate, 9 to 12 levels); in run 100 it made 736 buffers and leaves
of mostly 9 to 16 flops (3.469 to 3.723 ns, 10 to 11 levels). The tree stage
now asks for leaves of up to 30 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 100 (builder's choice)
     - Run 101 (30 flops)
     - Run 102 (28 flops)
   * - Tree buffers, latency at the builder's estimate
     - 736, 3.469 to 3.723 ns
     - 546, 3.403 to 3.597 ns
     - 536, 3.584 to 3.785 ns
   * - Setup at 100 MHz, ss
     - +0.090 ns
     - +0.195 ns
     - +0.251 ns
   * - Hold, ff
     - +0.082 ns
     - +0.069 ns
     - +0.030 ns
   * - ``clocks`` at 100 MHz
     - pass
     - fail: 21 clock pins over 150 ps at tt, worst 150.53 ps
       (``u_set_engine.u_dq.queue[9][0]``)
     - fail: 9 pins over, worst 321.22 ps at ``u_sq0.read_issued``, on
       the leaf that the stage had moved ``u_sq0``'s clock onto

Run 102 shows that the tree does not follow the leaf size smoothly, so the
size was not tuned further. Run 101 meets both 100 MHz goals and fails only
the clock slew limit, by 0.53 ps at most; those leaf drivers are for the
ECO stage on the routed database to upsize, which has not been written.
