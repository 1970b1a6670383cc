Runs 93 to 95: whole sign-off and release of 2.2
================================================

Run 93, the whole sign-off
--------------------------

A clean clone of 8db4728, beside the locked files, ran::

    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT PDK=$PDK FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      HOME=EMPTY_FOLDER TMPDIR=/tmp make signoff SIGNOFF_ARGS=--record THREADS=4

The build from the kit to the views, the pictures and the rehearsal took
about ten minutes, and the two base levels side by side 62 minutes, most of
it in DRC. Both base levels failed one check::

    FAIL  crossings    7 of 8 items passed, 279 s
            fail static/test_mode: scan_in: matches no crossing that an earlier entry has not taken
            note: scan_en is taken as 0, so paths along the scan chains are not searched
    SIGNOFF FAIL sepiolite_enc_f100 (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sepiolite_enc (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

With ``scan_en`` held at 1 by case analysis, shift mode was not searched
for crossings. With ``scan_en`` timed in shift, both modes are searched, the
search takes ``scan_in`` as 0, and the mode pins' entry named ``scan_in``,
from which no crossing starts any more. Commit b277cbf takes ``scan_in`` out
of that entry. ``signoff run --only crossings`` then passed at 100 MHz on
the same build (8 of 8). Make stopped at the failed levels, so the
rehearsal's level and the own checks did not run in run 93, and ran on the
same build afterwards (below). Every other check of both levels passed,
the lock check among them (3 of 3), and the run wrote its figures to
``runs/signoff.csv``.

Own checks on the build of run 93
---------------------------------

``make own-checks`` on the same clone and build, after b277cbf:

took 19 minutes, and every check passed::

    own checks passed: check-floorplan check-floorplan-routed scan-shift xcheck check-views check-views-top
      check-views-top-fault scan-enable-timing equiv equiv-placed check-views-top-2.0 pin-compare
      pin-compare-fault eco-scan-shift eco-equiv eco-xcheck eco-check-floorplan eco-check-views

The floorplan and scan check passed 15 of 15 on the placed and on the
routed DEF (most loads on one ``scan_en`` net 17, every cell within
92.1 um of a spare group), the view read-back 37 of 37 at each grade with
both modes' views, and the views at the stand-in top level 2,432 port
checks in 12 sessions with no negative slack. The same check failed at
``scan_in[0]`` in shift once that port's arcs were taken out of the slow
shift view, and on release 2.0's views at ``pix_tready`` (-0.145 ns at
100 MHz and ss), as it must. The equivalence checker proved the
synthesized, placed and rehearsal netlists equal to their RTL (exit 0).
``make scan-enable-timing`` gave, in both grades alike:

.. code-block:: text

   80_slow      setup  +22.2465 ns  u_reg_file.u_bank_gate.u_cell/SCE (hk_clk)
   80_slow      hold    +2.2876 ns  u_xform_ctrl.u_row.u_pipe.d_early[3]$_DFF_P_/SCE (clk)
   80_slow      slew     0.6612 ns  scan_en_l3_7_buf/A, 9247 tree loads
   80_typical   setup  +25.6834 ns  u_reg_file.u_bank_gate.u_cell/SCE (hk_clk)
   80_typical   hold    +1.2012 ns  u_xform_ctrl.u_row.u_pipe.d_early[3]$_DFF_P_/SCE (clk)
   80_typical   slew     0.3881 ns  scan_en_l3_7_buf/A, 9247 tree loads
   80_fast      setup  +27.0479 ns  u_reg_file.u_bank_gate.u_cell/SCE (hk_clk)
   80_fast      hold    +0.8059 ns  u_xform_ctrl.u_row.u_pipe.d_early[3]$_DFF_P_/SCE (clk)
   80_fast      slew     0.2701 ns  scan_en_l3_7_buf/A, 9247 tree loads

The worst ``scan_en`` path at ss ends at a clock gate's test enable, since
the gates' setup is checked against the clock's rising edge at the gate,
which arrives before the flops' edge. ``make clock-report`` on this build
gave the figures of run 92 (``clk`` flops 3.821 ns mean at ss, 0.264 ns
spread, the pixel input taps at 4.091 ns; 552 clock buffers of 11,808 um2).

The rehearsal's level
---------------------

``make eco-signoff-f100 SIGNOFF_ARGS=--record`` ran the rehearsal's level on
the same build, beside the release runs, at ``-j 5``. Its ``frozen`` check
passed (3 of 3: base layers, pins and outline of the base), and its
``electrical`` check failed::

    FAIL  electrical   17 of 19 items passed, 894 s
            fail slew/func/ss_100C_1v60: 7 pins over; worst spare_010_nor2_0/B 0.7664 ns (at most 0.75), remap10745/D 0.7664 ns (at most 0.75)

The edit list takes the spare NOR gate nearest the new status flag, beside
the register file, and joins its input to the net of
``u_pix_rx.stat_frame_err[0]``, 130 um south of that register. The new
branch takes the net's edge over the limit at its far loads. Every other
check of the level passed, ``goals`` among them (13 of 13)::

    SIGNOFF FAIL sepiolite_enc_rehearsal_f100 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

After release 2.2's commit the edit list relays the signal through a spare
buffer beside its register (``spare_029_buf_0``, 47.7 um away), so that the
net itself gains only a short branch. The ECO stage then touched 15 nets
and rerouted 13 (goal at most 15). In run 96, on that change in the
working build, the level's ``frozen`` (3 of 3) and ``slack`` (42 of 42,
setup +0.163 ns, hold +0.074 ns) checks passed, and ``electrical`` passed
every item but that of the row then in ``tb/pending``, which reported that
nothing failed under it, so the row was removed. The rehearsal's own
checks (``eco-scan-shift``, ``eco-equiv``, ``eco-xcheck``,
``eco-check-floorplan``, ``eco-check-views``) passed on the change. The
level's whole sign-off has not run on it.

Run 94, the release runs
------------------------

The same clone, moved to b277cbf, which the locked files stand beside, ran
the release bars of both base levels on the build of run 93 (``signoff run
signoff/sepiolite_enc.toml --release`` and the same for
``sepiolite_enc_f100``, each at ``-j 7``, side by side, 52 minutes)::

    SIGNOFF PASS sepiolite_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sepiolite_enc_f100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in both (3 of 3), and the record check found every
figure within 2% of ``runs/signoff.csv`` as run 93 wrote it (19 of 19).
No file that the build reads differs between 8db4728 and b277cbf, so the
build of run 93 stands for the release commit. The release bars count
mutants by the design's own bench alone: 26 of 30 and 18 of 20 in control
logic, with survivors 3, 13, 18 and 27, and 95 and 103 in control logic,
as in releases 2.0 and 2.1. Coverage is 98.9% of lines and 98.1% of
branches.

Run 95, CI
----------

``.ci/run`` passed on a clean clone of b277cbf with an empty ``HOME`` in
20 minutes, with the release runs beside it.

Release 2.2 against release 2.0
-------------------------------

Figures of release 2.0 are those of runs 67 and 68, and of 2.2 those of
run 93, at the grade named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, 80 MHz
     - 2.2, 80 MHz
     - 2.0, 100 MHz
     - 2.2, 100 MHz
   * - Worst setup at ss
     - +2.569 ns
     - +2.664 ns
     - +0.069 ns
     - +0.164 ns
   * - Worst hold at ff
     - +0.015 ns
     - +0.074 ns
     - +0.015 ns
     - +0.074 ns
   * - ``pix_tready`` through the views, ss
     - +2.355 ns
     - +2.569 ns
     - -0.145 ns
     - +0.069 ns
   * - Workload power at tt
     - 123.52 mW
     - 122.46 mW (-0.9%)
     - 154.24 mW
     - 152.92 mW (-0.9%)
   * - Clock power at tt, ``clk`` and ``hk_clk`` trees
     - not recorded
     - 10.36 and 0.06 mW
     - not recorded
     - 12.92 and 0.06 mW
   * - Static drop, worst rail
     - 0.045%
     - 0.045%
     - 0.056%
     - 0.056%
   * - Wire length
     - 2,013,070 um
     - 2,038,647 um
     - 2,013,070 um
     - 2,038,647 um
   * - Cells: synthesis, placed
     - 26,184
     - 26,222, 37,748
     - 26,184
     - 26,222, 37,748
   * - ``clk`` mean insertion at ss, cells to a flop
     - 4.515 ns, 11 to 14
     - 3.821 ns, 9 to 12
     - the same
     - the same
   * - DRC, antenna, LVS
     - clean
     - clean
     - clean
     - clean
   * - Tile cycles: mean, worst, paced; set test
     - 3,987, 4,096, 4,096; 4
     - the same
     - the same
     - the same
   * - Mutants, every bench
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The insertion and depth come from ``make clock-report`` on run 92's build
of 8db4728 and on a build of 1c08a3f. Through the views, every port of
both modes has non-negative slack in 2.2 (``make check-views-top``, 2,432
port checks). Release 2.0's views fail at ``pix_tready`` at 100 MHz and ss
(``make check-views-top-2.0``) and have no shift arcs. The worst port of
each session through the 2.2 views::

    grade mode  corner  check timed exempt    worst  port
    80    func  slow    setup   100     52  +2.5685  pix_tready
    80    func  typical setup   100     52  +3.2786  pix_tuser
    80    func  typical hold     98     54  +0.1353  pix_tdata[1]
    80    func  fast    hold     98     54  +0.0736  pix_tdata[1]
    80    shift slow    setup   117     35 +22.1986  scan_en
    80    shift typical setup   117     35 +25.6371  scan_en
    80    shift typical hold    117     35  +0.1353  pix_tdata[1]
    80    shift fast    hold    117     35  +0.0736  pix_tdata[1]
    100   func  slow    setup   100     52  +0.0685  pix_tready
    100   func  typical setup   100     52  +0.7786  pix_tuser
    100   func  typical hold     98     54  +0.1353  pix_tdata[1]
    100   func  fast    hold     98     54  +0.0736  pix_tdata[1]
    100   shift slow    setup   117     35 +22.1986  scan_en
    100   shift typical setup   117     35 +25.6371  scan_en
    100   shift typical hold    117     35  +0.1353  pix_tdata[1]
    100   shift fast    hold    117     35  +0.0736  pix_tdata[1]

Synthesis gives 38 cells more than for release 2.0. The one RTL change
between them is the revision value, and the 38 cells were not traced
further. The workload power fell by 0.9% in each grade, within the 2% that
the plan allows.

Worst paths of run 93
---------------------

.. list-table:: 100 MHz, func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tuser``
     - ``u_pix_rx.in_user$_DFF_P_``
     - clk
     - +0.164
     - 1
   * - ``pix_tdata[8]``
     - ``u_pix_rx.in_data[8]$_DFF_P_``
     - clk
     - +0.202
     - 1
   * - ``pix_tdata[4]``
     - ``u_pix_rx.in_data[4]$_DFF_P_``
     - clk
     - +0.205
     - 1
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +0.205
     - 1
   * - ``pix_tlast``
     - ``u_pix_rx.in_last$_DFF_P_``
     - clk
     - +0.208
     - 1

.. list-table:: 100 MHz, func: worst hold paths at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[1]``
     - ``u_pix_rx.in_data[1]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[3]``
     - ``u_pix_rx.in_data[3]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[7]``
     - ``u_pix_rx.in_data[7]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[2]``
     - ``u_pix_rx.in_data[2]$_DFF_P_``
     - clk
     - +0.075
     - 1
   * - ``pix_tdata[0]``
     - ``u_pix_rx.in_data[0]$_DFF_P_``
     - clk
     - +0.075
     - 1

.. list-table:: 100 MHz, shift: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_reg_file.shadow[6]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[2]$_DFFE_PP1P_``
     - path delay
     - +7.940
     - 1
   * - ``u_reg_file.stat_held[3]$_DFFE_PP_``
     - ``u_reg_file.status_set_latency[3]$_DFFE_PP0P_``
     - path delay
     - +7.943
     - 1
   * - ``u_reg_file.stat_held[29]$_DFFE_PP_``
     - ``u_reg_file.status_tiles_out[5]$_DFFE_PP0P_``
     - path delay
     - +7.944
     - 1
   * - ``u_reg_file.stat_held[6]$_DFFE_PP_``
     - ``u_reg_file.status_set_latency[6]$_DFFE_PP0P_``
     - path delay
     - +7.946
     - 1
   * - ``u_reg_file.shadow[7]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[3]$_DFFE_PP1P_``
     - path delay
     - +7.950
     - 1

.. list-table:: 100 MHz, shift: worst hold paths at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[1]``
     - ``u_pix_rx.in_data[1]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[3]``
     - ``u_pix_rx.in_data[3]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[7]``
     - ``u_pix_rx.in_data[7]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[2]``
     - ``u_pix_rx.in_data[2]$_DFF_P_``
     - clk
     - +0.075
     - 1
   * - ``pix_tdata[0]``
     - ``u_pix_rx.in_data[0]$_DFF_P_``
     - clk
     - +0.075
     - 1


.. list-table:: 80 MHz, func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tuser``
     - ``u_pix_rx.in_user$_DFF_P_``
     - clk
     - +2.663
     - 1
   * - ``pix_tdata[8]``
     - ``u_pix_rx.in_data[8]$_DFF_P_``
     - clk
     - +2.702
     - 1
   * - ``pix_tdata[4]``
     - ``u_pix_rx.in_data[4]$_DFF_P_``
     - clk
     - +2.705
     - 1
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +2.705
     - 1
   * - ``pix_tlast``
     - ``u_pix_rx.in_last$_DFF_P_``
     - clk
     - +2.708
     - 1

.. list-table:: 80 MHz, func: worst hold paths at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[1]``
     - ``u_pix_rx.in_data[1]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[3]``
     - ``u_pix_rx.in_data[3]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[7]``
     - ``u_pix_rx.in_data[7]$_DFF_P_``
     - clk
     - +0.074
     - 1
   * - ``pix_tdata[2]``
     - ``u_pix_rx.in_data[2]$_DFF_P_``
     - clk
     - +0.075
     - 1
   * - ``pix_tdata[0]``
     - ``u_pix_rx.in_data[0]$_DFF_P_``
     - clk
     - +0.075
     - 1

