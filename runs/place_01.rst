Run 01: first placement
=======================

The first synthesized netlist (20,682 cells, 7,122 flops, four column
lanes) was placed on the floorplan sized from the 46% formula: core
3,128.00 by 1,564.00 um, 45.87% by the formula at the floorplan and 45.90%
after placement, 47.59% with taps.

Global placement, timing driven at 12.5 ns with scan flops, clock gates,
5% OCV and 375 ps uncertainty, gave a worst setup slack of +0.69 ns at
ss_100C_1v60 and no failing endpoint. The worst path was a column lane's
ripple-carry adder, which is logic rather than wire. The SRAM read paths
had 2.3 ns to spare with the macros' typical delays scaled by 2.2.

The plan puts the pixel receiver and row lifting in a west strip of about
250 um. Region guides for that strip were tried over three placement seeds:

.. list-table::
   :header-rows: 1

   * - Guides
     - Wire length
     - Worst slack
     - Pixel-input slack
   * - none
     - 1.12 to 1.13 m
     - +0.66 to +0.70 ns
     - +2.53 to +2.67 ns
   * - west strip
     - 1.22 to 1.23 m
     - +0.42 to +0.70 ns
     - about +3.2 ns
   * - west and east strips
     - 1.24 to 1.26 m
     - +0.15 to +0.51 ns
     - about +3.2 ns

The guides cost wire and worst slack and gain only input slack that is
not needed, so the flow places without them. The pixel receiver then sits
about 1,050 um from its pins, and the pixel port still has 2.5 ns to spare.

The edge channels hold full rows, so they are tapped normally. Soft
blockages keep ordinary logic out of them while letting repair put the
buffers that the SRAM read pins need there: 1.3% of the channel area was
filled with the blockages and 5.7% without.
