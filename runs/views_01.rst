Run 16: hand-off views from a clean checkout, read back at a top level
=======================================================================

A clean checkout of d0104f3 was built with ``make kit``, ``make synth`` and
``make final`` at two threads. The build wrote the routed GDS, the LEF
abstract, the Liberty views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
the parasitics of each corner, the netlist, and the constraint views of
``func`` and ``shift`` at each corner, in about 6 minutes from the kit to
the last view. ``make check-views`` and ``make check-views-faults`` then ran
on that build at 05523bf, which changed only the check.

Constraint views
----------------

The constraint views had been copies of the constraints, which source the
sign-off helper and count each port budget from a register's clock arrival,
so a parent design could not read them.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Files
     - ``func.sdc``, ``shift.sdc``
     - ``func_CORNER.sdc``, ``shift_CORNER.sdc`` for each of the three corners
   * - Port delays
     - a budget and a reference register, found by a procedure
     - a number from the clock edge, budget and arrival in the comment above
   * - Other constraints
     - variables, a condition and Tcl lists
     - each call written out with names and numbers, and its reason

Each view was read in a session of its own on the view netlist and the
corner's parasitics, with no warning. Against the sign-off constraints on
the same netlist:

::

    PASS sdc func timing slow: worst slack, sign-off constraints / view: max +0.8979 / +0.8979, min +0.4676 / +0.4676 (estimate) ns; port paths equal but for the common-path credit
    PASS sdc shift timing slow: worst slack, sign-off constraints / view: max +10.2065 / +10.2065, min +0.4676 / +0.4676 (estimate) ns
    PASS sdc func timing fast: worst slack, sign-off constraints / view: max +3.1625 / +3.1255, min +0.1289 / +0.1289 ns; port paths equal but for the common-path credit

Input paths are equal to 0.1 ps. Each output path reads the common-path
credit of its sign-off path less (0.18 ns at most at ss, on ``pix_tready``),
which a delay from the clock edge cannot carry. At ff the worst setup path
of the mode is that output path, so the mode's worst setup slack differs by
the same 0.037 ns. The worst hold path at ss ends at an SRAM address pin and
is an estimate.

Top level against flat timing
-----------------------------

The first trial of the top level read the block's constraint view without
its derates, on the reasoning that the model's arcs already held them. The
output paths then read about 0.3 ns too much setup and hold slack at ss:
the model's clock-to-output arcs are written without the derates, while
its setup and hold arcs have them. With the design-wide derates of the view
applied at the top, as the integration notes now require under Timing at
the top level, the paths agree:

.. list-table:: Output paths at ss_100C_1v60, slack in ns
   :header-rows: 1

   * - Path
     - Flat, constraint view
     - Top, no derate
     - Top, derated
   * - ``pix_tready`` setup
     - 1.3349
     - 1.6570
     - 1.3298
   * - ``pix_tready`` hold
     - 1.4249
     - 1.7410
     - 1.4207
   * - ``code_tdata`` setup
     - 4.4037
     - 4.6987
     - 4.3986
   * - ``reg_rdata`` setup
     - 21.7747
     - 21.9148
     - 21.7708

The check's table, with the tolerance of each path and its three terms
(table interpolation, clock latency on the coarse slew axis, port edges),
in ps:

::

    corner  interface  dir    check      flat flat,view  abstract  diff ps  tol ps  table  clock   edge
    slow    code_*     input  setup   +2.1032   +2.1032   +2.1058     +2.6     2.8    0.5    0.0    2.2
    slow    code_*     input  hold    +0.6981   +0.6981   +0.6953     -2.8     3.0    0.5    0.0    2.3
    slow    code_*     output setup   +4.5029   +4.4037   +4.3986     -5.1     7.4    0.9    4.4    1.9
    slow    code_*     output hold    +0.7246   +0.6255   +0.6247     -0.8     3.0    0.5    0.5    1.9
    slow    pix_*      input  setup   +1.8138   +1.8139   +1.8163     +2.4     3.1    0.5    0.0    2.4
    slow    pix_*      input  hold    +0.7129   +0.7129   +0.7104     -2.5     3.3    0.5    0.0    2.6
    slow    pix_*      output setup   +1.5156   +1.3349   +1.3298     -5.1     7.1    0.6    4.4    1.9
    slow    pix_*      output hold    +1.6056   +1.4249   +1.4207     -4.2     7.1    0.6    4.4    1.9
    slow    reg_*      input  setup  +22.0393  +22.0393  +22.0409     +1.6     3.2    0.5    0.0    2.5
    slow    reg_*      input  hold    +0.6285   +0.6285   +0.6266     -1.9     3.3    0.6    0.0    2.5
    slow    reg_*      output setup  +21.8085  +21.7747  +21.7708     -3.9     8.7    5.4    1.2    1.8
    slow    reg_*      output hold    +0.8770   +0.8431   +0.8448     +1.7     6.1    2.9    1.2    1.8
    fast    code_*     input  setup   +5.1885   +5.1885   +5.1892     +0.7     1.4    0.6    0.0    0.6
    fast    code_*     input  hold    +0.1669   +0.1668   +0.1661     -0.7     1.5    0.7    0.0    0.6
    fast    code_*     output setup   +5.8998   +5.8467   +5.8456     -1.1     5.1    3.5    0.9    0.5
    fast    code_*     output hold    +0.1977   +0.1447   +0.1450     +0.3     5.2    3.7    0.9    0.5
    fast    pix_*      input  setup   +3.2857   +3.2857   +3.2863     +0.6     1.5    0.6    0.0    0.7
    fast    pix_*      input  hold    +0.1990   +0.1990   +0.1982     -0.8     1.6    0.7    0.0    0.7
    fast    pix_*      output setup   +3.1625   +3.1255   +3.1243     -1.2     5.8    4.3    0.9    0.5
    fast    pix_*      output hold    +0.4458   +0.4088   +0.4091     +0.3     5.8    4.3    0.9    0.5
    fast    reg_*      input  setup  +23.1040  +23.1040  +23.1044     +0.4     1.0    0.1    0.0    0.7
    fast    reg_*      input  hold    +0.1676   +0.1676   +0.1671     -0.5     1.0    0.1    0.0    0.7
    fast    reg_*      output setup  +23.0271  +23.0145  +23.0138     -0.7     4.3    3.3    0.4    0.5
    fast    reg_*      output hold    +0.2454   +0.2329   +0.2329     +0.0     3.4    2.3    0.4    0.5

No row has an SRAM on any of its paths, so none is an estimate. The
``code_tready`` rows at ss come within 0.2 ps of their tolerance, whose edge
term is most of it.

The rest of the check passed: the LEF's 152 signal pins lie on their edges
and layers where the DEF has them, VDD and VSS are 115 met5 straps of
1.6 um every 27.2 um on each net from 13.6 um, the GDS outline is the die,
each view's session timed with its own corner's library alone, 2,796 delay
values of the Liberty views fall from slow to typical to fast (slow at least
2.27 times fast), and the parasitics' net capacitance falls from 293.4 pF
to 262.7 and 235.2 pF.

Damaged views
-------------

``make check-views-faults`` plants each damage in a copy of the views and
runs the check on it. Every copy failed:

::

    caught lef_pin_edge: exit 2
      FAIL lef signal pins: pix_tvalid on met3 at the east edge, not met3 at the west; ...
    caught liberty_arc_scaled: exit 2
      FAIL abstract slow: pix_* output max: +1.2626 against +1.3349 ns, beyond 7.1 ps
    caught fast_view_from_slow: exit 2
      FAIL one corner a session: the fast view has nom_voltage 1.60, sky130_fd_sc_hd__ff_n40C_1v95 1.95; ...
      FAIL corner order: clk from its clock (max_clock_tree_path, cell_rise) at 0.05 ns and 0.005 pF: 4.2653, 2.3455, 4.2653 ns; ...
      FAIL abstract fast: code_* input max: +4.9420 against +5.1885 ns, beyond 5.1 ps; ...
    caught sdc_budget_moved: exit 2
      FAIL sdc func timing slow: pix_* input max +1.7139 ns against +1.8138 less 0.0000

The scaled arc is ``pix_tready``'s late clock-to-output delay, 1% longer.
The first run of the faults also failed the Liberty pin comparison for the
slow view copied over the fast one, whose pins were equal; the comparison
had kept the corner check's problems, and was mended.

Not checked
-----------

The GDS's cells, wires and vias against the database and its port labels
are left to sign-off's drc and lvs checks, which were not run here. The
top level was timed in the functional mode only, with the slow and fast
views; the typical Liberty view and the shift mode were not timed at the
top. The paths from ``rst_n``, ``hk_rst_n`` and the scan ports, which the
constraints bound by exceptions, were not compared. Whether the Liberty
views' clock tree arcs carry the derates was not checked. The SRAMs' timing
rests on their typical view in every figure that has one on its path.
