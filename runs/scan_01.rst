Run 07: scan shift simulation of the routed netlist
===================================================

The scan shift simulation shifts a pattern through all nine chains of the
routed netlist in shift mode (``test_mode`` and ``scan_en`` high, both
resets high) and checks each chain's output against its length from the
stitching step: 862 or 861 flops in each ``clk`` chain and 137 in the
``hk_clk`` chain. The pattern puts a 0 into every flop of both reset
synchronizers while shifting. It passed.

With ``test_mode`` held at 0 instead, so that the synchronizers drive the
internal resets as in functional mode, the same run failed with 1,317
errors: the zeros shifted through the synchronizers reset the chains. This
is the failure that the reset bypass in test mode removes.

A chain with one link cut (a flop's scan input tied to 0) and a chain
length changed in the stitching log were each seen to fail as well.
