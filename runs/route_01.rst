Run 02: first clock tree and routing
====================================

Run 01's placement was taken through the clock tree, routing and finishing.

The first routed layout failed the slow corner's design rules with 614
violations after routing (608 slew violations in sign-off's reading). The
clock gates' ``SCE`` pins reached 7.7 ns against a 0.75 ns limit, because
``scan_en`` is held by case analysis in the functional constraints, and the
repair does not look at a net that case analysis makes constant. The repair
of design rules now runs first with a copy of the constraints without the
case analysis, and the count after routing fell to 0.

The stock tree balanced the SRAM clock pins against their capture flops
within 0.23 ns late and 0.05 ns early, so no SRAM clock pin was moved.
Moving them onto the capture flops' leaf net, as a test, made them 0.18 to
0.41 ns late, since the read ports face the die edge, 400 to 600 um from the
flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``clk`` tree
     - latency 4.38 to 4.55 ns at the slow corner, skew 174 ps
   * - ``hk_clk`` tree
     - latency 1.47 ns, skew 11 ps
   * - Detailed routing
     - 0 violations, 0 antenna violations
   * - Setup and hold after extraction
     - slow +0.95 / +0.21 ns, typical +2.91 / +0.08 ns, fast +3.32 / +0.04 ns

A partial sign-off of this layout failed one electrical item: 18 ports had
no buffer of their own. Placement now buffers every port after stitching,
and ``test_mode``, which case analysis makes constant, by name.
