Runs 49 to 52: the clock tree and the pixel port at 10 ns
=========================================================

Run 48 left the pixel inputs 0.09 ns short at 10 ns. Their path is the port
buffer and the register's setup, 1.525 ns in all once the budget and the
uncertainty are taken, and the OCV between the mean arrival that the budget
counts from and the register's early clock took another 0.5 ns of it. Hold
repair had also put a 0.16 ns delay cell behind each port buffer, which the
plan does not allow. Each run below changed the layout from the placement
or the tree on and was timed by ``make endpoint-table`` and
``make clock-report``; run 50 was also timed by the sign-off's own timing
checks (``--only slack,clocks,electrical``).

Run 49: clock gates copied beside their far sinks
-------------------------------------------------

A unit's clock gate stands with its logic, and the pixel receiver's gate sat
at x = 1,000 um with its port registers at x = 100 um, so its tree ran back
across the die. ``clock_tree_synthesis -clone_clock_gates`` lets the tree
builder copy a gate beside a far group of its sinks. It made 15 gates of 13
and took the tree from 11 to 14 cells deep to 10 to 12.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Run 48
     - Run 49
   * - Mean insertion at the flops (ns)
     - 4.447
     - 4.110
   * - Tree depth at the flops (cells)
     - 11 to 14
     - 10 to 12
   * - Worst setup slack (ns)
     - -0.089
     - -0.082
   * - Lifting paths
     - -0.080 to -0.001
     - none below 0

The sign-off's equivalence checks take copied gates as enables, and its
frozen logic allows them.

Run 50: pixel input nets kept from repair
-----------------------------------------

The nets from each pixel input to its port buffer and on to its register
were marked dont_touch after ``buffer_ports``, so no repair cell goes there.
The sign-off's timing on this layout: setup passes everywhere, the pixel
inputs at +0.034 ns (``pix_tvalid``, whose register has a reset and so the
longer setup) to +0.19 ns, but hold fails at ff on three pixel inputs::

    fail hold/func/ff_n40C_1v95: -0.011221 ns (at least 0), pix_tdata[6] to u_pix_rx.in_data[6]$_DFF_P_/D; 3 of 22666 endpoints miss, by 0.02553 ns in all

The registers were clocked 0.04 ns before the mean at ff, and setup repair
had sized the port buffers up to ``buf_8`` and ``bufbuf_8``.

Run 51: a leaf of its own for the port registers
------------------------------------------------

The 16 port registers were moved after the tree onto a new ``clkbuf_8``
driven one level up, to clock them a little earlier. The new leaf came out
at the mean (-0.009 ns at both corners), later than the tree had put them,
and ``pix_tready`` fell to -0.211 ns. The step was taken out.

Run 52: the smallest port buffer
--------------------------------

Setup and hold of a port input trade against each other through the port
buffer as much as through the clock, and run 50's eight-fold buffers gave
setup margin that hold needed. A what-if on run 51's database gave, for
``pix_tdata[6]``, setup +0.396 ns and hold +0.002 ns with ``clkbuf_2``
against +0.334 ns and +0.038 ns with ``buf_1``. The placement stage now
sets every pixel input's port buffer to ``buf_1`` and keeps it from repair.

.. list-table::
   :header-rows: 1

   * - Pixel port at 10 ns (ns)
     - Run 50
     - Run 52
   * - Hold at ff, worst input
     - +0.012 (sign-off -0.011)
     - +0.052
   * - Setup at ss, data inputs
     - +0.19 (sign-off)
     - +0.088
   * - Setup at ss, ``pix_tvalid``
     - +0.034 (sign-off)
     - -0.091
   * - Setup at ss, ``pix_tready``
     - -0.059
     - -0.096
   * - Port registers against the mean, ss and ff
     - -0.088, -0.041
     - -0.088, -0.040
   * - Delay cells on the pixel inputs
     - 0
     - 0

The figures without a note are the project's own timer, which read hold
23 ps better than the sign-off on run 50's ``pix_tdata[6]``. Hold now has
margin with no delay cell. ``pix_tvalid`` is left short by its register's
reset, and ``pix_tready`` by a flop that also drives the receiver's logic;
both are RTL fixes, in run 53.

Run 53: the RTL fixes, run 54: the pixel inputs beside their pins
-----------------------------------------------------------------

Run 53 built the RTL of the coded stream's output registers, the
``pix_tready`` flop of its own, the faster lifting pipe and a pixel
``in_valid`` register without a reset (its plain scan flop has the shorter
setup, and the reset of ``in_ready`` gates every use of it). Synthesis gave
26,194 cells. Every pixel input then had setup to spare, and the
coded stream and the lifting pipes were no longer among the worst paths, but
the inputs' setup at ss spread from +0.091 to +0.237 ns and their hold at ff
from -0.004 to +0.038 ns. Each had a window of about 0.22 ns (setup plus 2.6
times hold), and the spread came from the placement: the port buffers stood
110 um below their pins, in loops of 200 to 290 um.

Run 54 sets each pixel input's buffer beside its pin and its register beside
the buffer, in the placement stage. Every input then had setup +0.107 to
+0.213 ns and hold +0.024 to +0.065 ns, and the window grew to 0.25 to
0.28 ns. The worst paths left were internal, -0.045 ns at the set engine's
``block_pixels[9]`` and -0.030 ns at the coder's ``row_lps_range[2][5]``,
both with over 0.1 ns of unshared clock OCV. The global-route estimate had
read these paths +0.06 ns.

Run 55: a setup margin on the global routes
-------------------------------------------

The routing stage's setup repair now keeps 0.1 ns in hand, the gap that run
54 showed between the global-route estimate and extraction. The layout of
run 55 is that of commit 19efb96. The sign-off's own timing checks on it
(``--only slack,clocks,electrical`` of ``sepiolite_enc_f100``) passed::

    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 317 s
    figures: period_ns=10 setup_slack_ns=0.069097 hold_slack_ns=0.015072

The ``in_valid`` change of run 53 shows little at placement, where the clocks
are ideal: ``pix_tvalid`` had +0.689 ns there before it and +0.895 ns after.
On the routed blocks, ``pix_tvalid`` went from -0.091 ns (run 52) to
+0.199 ns (run 53), a change that also holds the other RTL fixes and a new
tree, so the share of ``in_valid`` in it was not separated.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Run 53
     - Run 54
     - Run 55
   * - Worst setup, ss
     - -0.091 (set engine)
     - -0.045 (set engine)
     - +0.057 (``pix_tready``)
   * - Worst hold, ff
     - -0.004 (pixel input)
     - +0.024 (pixel input)
     - +0.025 (pixel input)
   * - Pixel inputs, setup at ss
     - +0.091 to +0.237
     - +0.107 to +0.213
     - +0.107 to +0.207
   * - ``pix_tready``, setup at ss
     - +0.082
     - +0.050
     - +0.057
   * - Mean insertion at the flops, ss
     - 4.220
     - 4.515
     - 4.515
