Run 105: the layout of the mended RTL, its clock tree and scan enable tree
=========================================================================

The RTL of runs 103 and 104 (commit 046c235) was synthesized and laid out
with ``THREADS=4``. Each variant below was judged by the sign-off's
``--only slack,clocks,electrical`` at the 100 MHz grade, each in its own
output folder, and by the builder's own estimate. The variants' folders
were working builds; the kept setting was then rebuilt in ``build`` from the
committed scripts and gave the same DEF (SHA-256 ``9ecef287...``).

First build, with the tree of run 101
--------------------------------------

Leaves of up to 30 flops on ``clkbuf_8`` and ``clkbuf_16``:

* clocks: 95 register clock pins over 150 ps at tt, the worst 154.02 ps
  (``u_set_engine.g_front[0].u_quad.fill_byte``); the four leaves that hold
  them drive 20 to 30 flops each on ``clkbuf_8``, and many more leaves stood
  at 146 to 150 ps (the project's own read of the sign-off's tt extraction)
* slack: -0.083 ns at ``pix_tuser`` (15 pixel inputs miss); the builder's
  latency was 3.98 to 4.19 ns at ss and the pixel registers were clocked
  0.19 ns before the mean arrival that their budget counts from
* electrical: the inputs of two buffers of the scan enable tree's third
  level at 0.758 ns against 0.75 ns at ss

Causes and changes
------------------

* The builder sizes a leaf for its load, not for the edge at the register
  pins. ``-max_sink_slew 0.25`` makes it aim at 0.2 ns at ss there (the
  builder's largest register slew then read 197 ps), about 0.12 ns at tt.
* With that aim alone, three SRAMs that led their capture flops were hung on
  those flops' leaf nets, and the macros' clock pins took one leaf to 401 ps
  at tt and 0.872 ns at ss. Such a macro now gets a ``clkbuf_16`` of its own
  beside its ``clk0`` pin, driven from the net that drives the leaf buffer.
* The nets between the scan enable tree's top buffers span up to a quarter
  of the die; its top levels now drive two buffers each (7 levels, 687
  buffers).

Variants on one placement (the scan enable change included)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Builder's latency at ss (ns)
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Clock pins over 150 ps at tt
     - Electrical
   * - ``clkbuf_8`` and ``_16``, 30 flops, edge aim
     - 3.61 to 3.89
     - +0.121 (``pix_tuser``)
     - +0.068
     - 0
     - pass
   * - the same, pixel tap 0 on ``clkbuf_2``
     - 3.61 to 3.89
     - +0.108
     - +0.076
     - 0
     - pass
   * - the same, pixel tap 0 on ``clkbuf_8``
     - 3.61 to 3.89
     - +0.086
     - +0.062
     - 0
     - pass
   * - the same, pixel tap 0 on ``clkbuf_1``
     - 3.61 to 3.89
     - +0.168
     - +0.028
     - 7 (the tap's own registers, 214 ps)
     - pass
   * - ``clkbuf_16`` alone, 30 flops, edge aim
     - 3.39 to 3.61
     - +0.206
     - +0.062
     - 0
     - pass
   * - ``clkbuf_16`` alone, 40 flops, edge aim (kept)
     - 3.53 to 3.72
     - +0.186
     - +0.070
     - 0
     - pass

Before the placement change, ``clkbuf_16`` alone without the edge aim gave
+0.137 ns and +0.073 ns, and one leaf of 25 flops spread over 200 by 435 um
reached 307 ps at tt.

The pixel taps' sizes were tried because the pixel inputs sat between the
setup goal and the hold goal; they move both at once and by amounts that do
not follow the cell's strength, so they stay ``clkbuf_4``. The cause of the
pixel inputs' loss was the insertion: each port path pays the OCV of the
whole tree with no shared clock path, and the taller tree of the first build
left the pixel registers early at ss and late at ff against the mean arrival.
The kept tree leaves the pixel inputs +0.036 ns over the setup goal and
+0.020 ns over the hold goal, the widest of the variants.

The rehearsal's edit list applies to the kept layout, and its level passes
``--only slack,clocks,electrical,frozen`` (setup +0.186 ns, hold +0.070 ns).
