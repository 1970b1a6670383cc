Run 66: the view read-back's last five rows
===========================================

Run 60 left the read-back of the hand-off views with one failing item in
each grade, ``abstract slow``. Five of its 24 port rows at ss_100C_1v60 were
0.1 to 1.0 ps beyond their derived tolerance:

.. list-table::
   :header-rows: 1

   * - Row
     - Abstract less flat (ps)
     - Tolerance (ps)
   * - ``code_*`` input setup, falling
     - +5.4
     - 5.3
   * - ``code_*`` input hold, falling and rising
     - -6.0
     - 5.8
   * - ``pix_*`` output setup, falling
     - -6.8
     - 5.8
   * - ``pix_*`` output hold, falling
     - +6.1
     - 5.5

Run 66 looked for the cause on the build of run 60 (commit 9de1330) in
scratch sessions of the timer, with the same layout, SPEF and view
constraints.

Tables
------

The slow view's setup and hold tables of ``code_tready`` were compared with
the flat netlist timed at their index points, with an ideal ramp of the
table's slews at ``clk`` and at ``code_tready``, an input delay of 0 and the
view's derates. At every point compared they agree to 0.04 ps, for example:

.. list-table::
   :header-rows: 1

   * - Table, clock slew, data slew (ns)
     - View (ns)
     - Flat (ns)
   * - setup, rising, 0, 0
     - -1.27950
     - -1.27950
   * - setup, rising, 0.0794, 0
     - -1.31310
     - -1.31310
   * - setup, rising, 0.2236, 0.0794
     - -1.33858
     - -1.33854
   * - hold, rising, 0, 0
     - 2.79964
     - 2.79964

At the top level's slews (0.157 and 0.0475 ns) the view interpolates
-1.32457 ns against a flat -1.32475 ns, 0.2 ps apart. The tables are
therefore not the cause, and anchoring them as the clock-to-output tables
are anchored would not move these rows.

Port nets
---------

The view step times the block with ideal ramps at its ports. The read-back's
flat reference drives each port from ``sky130_fd_sc_hd__buf_4``, as the
block's constraints do, and the timer then times the port's own net from
that driver. On the 175 um net from ``clk`` to the root buffer
``clkbuf_0_clk`` the two ways differ:

.. list-table::
   :header-rows: 1

   * - ``clk`` at 0.1532 ns
     - Wire (ns)
     - Slew at ``clkbuf_0_clk/A`` (ns)
     - ``clkbuf_0_clk`` (ns)
     - Sum (ns)
   * - driven by the cell
     - 0.0059
     - 0.1535
     - 0.3228
     - 0.3287
   * - ideal ramp
     - 0.0041
     - 0.1618
     - 0.3264
     - 0.3305

So the view, read at the slew that the driver gives, puts the clock 1.8 ps
later than the flat timing of the same driver. The rows then add up. For the
``code_*`` input setup row on the falling edge the top level's driver is
2.6 ps slower into the lumped pin capacitance (driver term), its 3.7 ps
slower slew at ``clk`` adds 1.6 ps of latency and its 0.8 ps slower slew at
``code_tready`` takes 0.5 ps back (edge term), and the port net adds 1.7 ps:
+2.6 +1.6 -0.5 +1.7 = +5.4 ps, the difference seen. The ``pix_*`` output
setup row on the falling edge gives -2.9 -1.7 -2.0 = -6.6 ps against the
-6.8 ps seen, inside its 0.4 ps table term. The tolerance had no term for
the port nets.

Change
------

The read-back now runs one more flat session at each corner of the top
level. It takes the grade's constraint view with the driving cells removed,
sets each input's slews, by edge and by early and late, to those that its
driver gave in the flat session, and times the same port of each row. The
difference of the two sessions' slacks, less the driver delays, is the new
``net`` term of that row's tolerance. Both sessions time the flat netlist,
so no fault in a view can enlarge the term. The new items ``ideal ramps slow`` and
``ideal ramps fast`` fail if that session reads its constraints with a
warning. A first version let the second session pick its own worst port,
and one row (``pix_*`` input hold, rising) then got an 18.2 ps term from two
different ports; each row now names its port.

Results
-------

On the same build, both grades pass all 30 items (the scratch read-backs of
run 66, before the commit 0ec9e3d that holds the change). The new term is
0.0 to 2.0 ps at ss and 0.0 to 2.1 ps at ff. The smallest margins at ss:

.. list-table::
   :header-rows: 1

   * - Row
     - Difference (ps)
     - Tolerance (ps)
     - Net term (ps)
   * - ``pix_*`` output setup, falling
     - -6.8
     - 7.8
     - 2.0
   * - ``pix_*`` output hold, falling
     - +6.1
     - 7.3
     - 1.8
   * - ``code_*`` input hold
     - -6.0
     - 7.7
     - 1.9
   * - ``code_*`` input setup
     - +5.4
     - 7.0
     - 1.7

``make check-views-faults`` was run again with the new read-back on the same
build, and each of the seven damaged copies failed it. The copy whose
rising ``pix_tready`` arc is 1% long fails ``abstract slow`` at 59 ps
against a tolerance of 7.8 ps.

``pix_tready`` at 100 MHz
-------------------------

The same read-back gives ``pix_tready`` -0.024 ns at ss at 100 MHz in the
flat timing of the views' parasitics with the source constraints, and
-0.042 ns with the sign-off's own parasitics, while the sign-off gives
+0.276 ns (run 61). The cause is not the extraction. Both read the port
delays from a reference pin near the mean clock arrival, and the router's
timer takes that pin's early arrival (4.085 ns) for the output's setup with
0.115 ns of common-path credit, while the sign-off's timer takes the late
arrival of another register near the mean (4.514 ns) with no credit. The
constraint views follow the router's timer and read -0.138 ns. Both timers
read the inputs alike (+0.091 ns on ``pix_tdata[2]`` in both, on the views'
parasitics). The views were left as they are, and the integration notes
give the figures.

Not done: the views themselves are unchanged. The tolerance still adds its
terms' magnitudes, although on these rows the signed terms give the
difference within 0.4 ps, so a row whose terms cancel is held less tightly
than it could be. The extra port net term is measured against one driver
cell, the one that the block's constraints name.
