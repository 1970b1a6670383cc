Run 28: clock-to-output tables anchored to the flat timing
==========================================================

A clean checkout of 5ca384b, which holds the register file's shadow until
after the register side's reset, was built with ``make kit synth final
picture`` at four threads in 4 minutes 49 seconds. Its views were then
written again, and ``make check-views`` and ``make check-views-faults`` run,
with the view scripts and the check of 23e881a copied into that checkout.
The layout itself (setup +0.78 ns at ss, hold +0.12 ns at ff in the view
sessions) was not signed off in this run.

Output pin capacitance
----------------------

Run 27 traced the coded stream's late output reading to the output pins'
capacitance and proposed writing it as zero. With every output pin at
zero, on the build of run 26, the read-back got worse:

.. list-table:: Abstract against flat timing at ss, ps
   :header-rows: 1

   * - Row
     - Pin capacitance kept
     - Pin capacitance zero
   * - ``code_*`` output setup, hold
     - -6.7, +1.9
     - +5.3, -27.2
   * - ``pix_*`` output setup, hold
     - -4.1, -2.3
     - +63.1, -101.9
   * - ``reg_*`` output setup, hold
     - -7.0, +4.9
     - +28.5, -11.3

``pix_tready`` carries 19.7 fF of its own, so the tables are indexed by the
whole load, the port net's included, and the pin capacitance stays.

Late tables
-----------

At ss on the new layout, every output was timed flat with an ideal clock
edge, no derate and no outside load, and compared with the view's table at
a clock slew of 0 and the pin's own capacitance. The early tables (those
with an ``sdf_cond``) agree within -1.8 to +0.5 ps. The late tables read
0.2 to 11.0 ps above the flat timing, by the same amount at no load and at
33.5 fF, and on ``code_tdata[23]`` by 9.7 ps at a clock slew of 0 and of
0.63 ns alike. The offset differs between the rising and falling table of
one pin (1.0 and 10.1 ps on ``code_tdata[19]``), and its cause inside the
model writer was not found.

The view session now measures these arrivals for every output, clock and
edge, late and early, into ``CORNER.anchors``, and
``scripts/liberty_anchor.py`` shifts each clock-to-output table so that its
value at that point equals the measurement. It refuses a shift above
50 ps. The shifts of this build::

    sepiolite_enc_slow.lib: 272 clock-to-output tables anchored, late ones moved by -10.5 to -0.4 ps, the largest move -10.5 ps (code_tvalid clk rise max)
    sepiolite_enc_typical.lib: 272 clock-to-output tables anchored, late ones moved by -2.9 to +0.0 ps, the largest move -2.9 ps (code_tdata[9] clk fall max)
    sepiolite_enc_fast.lib: 272 clock-to-output tables anchored, late ones moved by -2.1 to -0.4 ps, the largest move -2.1 ps (code_tdata[14] clk fall max)

The check
---------

Two faults of the check were found on the way:

* The clock latency term read the clock slew axis of the arc's first table
  only. The falling table of ``code_tdata`` has a coarser one (0, 0.63 and
  0.75 ns), so the term now takes the largest error over every delay table
  of the arc.
* The worst slack of each mode had to be equal with the sign-off constraints
  and the constraint view at ss. On this layout the worst hold path with the
  view is ``code_tdata[19]``'s output path, which has no common-path credit
  there (0.4912 against 0.4915 ns). The worst slack between registers and
  macros must now be equal, and the worst slack of the mode may not be
  higher with the view. Port paths are compared row by row, as before.

Results
-------

Before the anchoring, with the mended clock term::

    FAIL sdc func timing slow: worst min slack +0.4912 against +0.4915 ns
    FAIL sdc shift timing slow: worst min slack +0.4912 against +0.4915 ns
    FAIL abstract slow: code_* output max: +4.4925 against +4.4996 ns, beyond 4.7 ps; pix_* output max: +1.9416 against +1.9465 ns, beyond 4.7 ps
    24 passed, 3 failed

After::

    PASS sdc func timing slow: worst slack, sign-off constraints / view: max +0.7826 / +0.7826, min +0.4915 / +0.4912 (estimate) ns; port paths equal but for the common-path credit
    PASS abstract slow: port slack at the top within the derived tolerance of the flat timing, 12 paths
    PASS abstract fast: port slack at the top within the derived tolerance of the flat timing, 12 paths
    27 passed, 0 failed

.. list-table:: Output rows at ss, abstract less flat, ps
   :header-rows: 1

   * - Row
     - Before
     - After
     - Tolerance
   * - ``code_*`` setup
     - -7.1
     - +3.0
     - 4.9
   * - ``code_*`` hold
     - +1.1
     - +1.8
     - 4.9
   * - ``pix_*`` setup
     - -4.9
     - +0.5
     - 4.7
   * - ``pix_*`` hold
     - -1.4
     - -1.3
     - 4.6
   * - ``reg_*`` setup
     - -4.5
     - -3.7
     - 8.7
   * - ``reg_*`` hold
     - +1.1
     - +2.1
     - 14.4

Every damaged copy of the views still failed its own item, and the scaled
arc now fails only its own row::

    caught lef_pin_edge: exit 2
    caught liberty_arc_scaled: exit 2
      FAIL abstract slow: pix_* output max: +1.9140 against +1.9465 ns, beyond 4.7 ps
    caught fast_view_from_slow: exit 2
    caught sdc_budget_moved: exit 2
    0 faults missed

Not checked
-----------

The anchoring makes each table exact at one point, so the read-back now
tests the rest of each table and the tolerance's terms, not the model
writer's offsets. The cause of the offsets was not found. The anchor
measurement and the read-back use the same timer, so a fault that both
share would not show.

Fault for the register-path rule
--------------------------------

The rule on the worst slack between registers had not been seen to fail.
A fifth damaged copy (``sdc_uncertainty_cut``) writes the setup
uncertainty of ``func_slow.sdc`` as 0.3 ns in place of 0.375 ns. On the
build of run 29 the check failed on it with
the rule's own message first, and all five faults were caught::

    caught sdc_uncertainty_cut: exit 2
      FAIL sdc func timing slow: worst max slack between registers +0.8576 against +0.7826 ns; ...
    caught lef_pin_edge: exit 2
    caught liberty_arc_scaled: exit 2
    caught fast_view_from_slow: exit 2
    caught sdc_budget_moved: exit 2
    caught sdc_uncertainty_cut: exit 2
    0 faults missed
