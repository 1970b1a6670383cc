Release 2.2 layout, runs 86 to 91
=================================

Release 2.2 rebuilds the base layers on release 2.0's outline and pins. These
runs built the clock tree, the pixel port and the pin table one change at a
time, each at the placement or the routed stage, at four threads. None of
them is a whole sign-off, and release 2.2 is not signed off yet.

Clock tree
----------

The tree of release 2.0 had 11 to 14 cells to a flop and 4.515 ns mean
insertion of ``clk`` at ss. Its tree report shows single-load delay buffers
on up to nine levels of a path. They came from the skew bound of 0.15 ns,
which is below the 0.31 to 0.37 ns that the tree builder keeps in reserve,
so the builder balanced every branch with chains of delay buffers. Trials on
one placement (run 86) gave:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Mean insertion at ss (ns, estimate)
     - Levels
   * - skew 0.15 ns, every clock buffer (2.0)
     - 4.414
     - 11 to 14
   * - skew 0.3 ns, every clock buffer
     - 3.849
     - 10 to 13
   * - skew 0.3 ns, ``clkbuf_8`` and ``clkbuf_16`` only
     - 3.498
     - 10 to 12
   * - skew 0.3 ns, ``clkbuf_16`` only
     - 3.579
     - 8 to 9

The layout keeps a skew bound of 0.3 ns with ``clkbuf_8`` and ``clkbuf_16``.

Pixel port and pins
-------------------

The pins are placed from the table of release 2.0's pins (run 88). With the
port buffers inside the pixel receiver's placement region, ``pix_tready``
read +0.012 ns at 100 MHz and ss through the views, against -0.145 ns for
release 2.0, but the pixel inputs missed hold at ff by up to 0.104 ns. Delay
cells as the port buffers and a clock tap of their own for the input
registers gave hold +0.063 ns (run 89). Setup then failed the goal at
``code_tready`` (+0.033 ns), where hold repair had put a 1.16 ns delay cell
on the port's own net. Run 90 holds that net out of repair.

Run 91
------

Run 91 is a build of commit cda2c18 from an empty build folder, at four
threads, on a replaced machine. It repeats run 90. The sign-off's timing
alone was run on it (``--only slack,clocks``), with both checks passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 67, 68)
     - Run 91
   * - worst setup at ss, 100 MHz
     - +0.069 ns
     - +0.208 ns
   * - worst setup at ss, 80 MHz
     - +2.569 ns
     - +2.708 ns
   * - worst hold at ff
     - +0.015 ns
     - +0.059 ns
   * - ``clk`` mean insertion at ss (``make clock-report``)
     - 4.515 ns
     - 3.823 ns
   * - cells from the root to a flop
     - 11 to 14
     - 9 to 12
   * - ``clk`` flop skew at ss
     -
     - 0.480 ns
   * - ``pix_tready`` at 100 MHz, ss, through the views
     - -0.145 ns
     - +0.012 ns

``make clock-report`` gives ``hk_clk`` a mean of 1.569 ns at ss over 138
flops, five levels. The pixel input registers' tap is 0.33 ns later than
the mean, by design. The floorplan and scan check passes all 15 items on the
routed DEF, the spare and ``scan_en`` items included (most loads on one
``scan_en`` net 17), and on the rehearsal's routed DEF with the spares that
its ECO stage wired read from the stage's report. ``make pin-compare``
finds the outline and pins equal to release 2.0's digest.

``make check-views-top`` found no port with negative slack in either grade
and failed on 72 rows without a timed path. These are the ``scan_in``
ports in shift mode: the Liberty views are written under the functional
constraints, which tie ``scan_en`` low and cut the scan ports, so they have
no arc from ``scan_in``. The views need shift-mode arcs before this check
can pass.

Not run on this build: the whole sign-off of either grade, DRC, LVS,
power, IR drop, the bench on the final netlist, the rehearsal's sign-off,
the view read-back, scan shift and equivalence.
