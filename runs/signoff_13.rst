Runs 57 to 62: whole sign-off of release 2.0 at both grades, and its ECO rehearsal
==================================================================================

Release 2.0 adds the 100 MHz grade on the layout of the 80 MHz grade. A
clean clone of commit 19efb96 ran with an empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record

The make target built the block once, applied the rehearsal change to the
routed block in ``build/eco``, and ran three sign-offs side by side, four
threads each: ``sepiolite_enc`` (run 57), ``sepiolite_enc_f100`` (run 58)
and the ECO variant against the 100 MHz limits (run 59). It took 65
minutes, and the 80 MHz grade passed, but the other two failed on power::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  power        3 of 4 items passed, 1820 s
            fail period/clk: the workload test=workload runs clk at 12.5 ns, and the mode func signs it off at 10 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1820 s
    SIGNOFF FAIL sepiolite_enc_f100 (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record

The workload ran at the bench's default period of 12.5 ns, which the
sign-off rightly refuses for a 10 ns level. Commit 9de1330 gives both
10 ns configurations the workload with ``+period_ns=10``, and changes
nothing else. Every other check of runs 58 and 59 passed, timing included.
The project's own checks did not run, since make stopped at the sign-offs.

Runs 60 to 62 are the same ``make signoff`` on a clean clone of 9de1330.
It took 63 minutes 13 seconds and gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_f100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL abstract slow: code_* input max fall: +3.2732 against +3.2678 ns, beyond 5.3 ps; code_* input min fall: +1.0038 against +1.0098 ns, beyond 5.8 ps; code_* input min rise: +1.0810 against +1.0870 ns, beyond 5.8 ps; pix_* output max fall: +2.3548 against +2.3616 ns, beyond 5.8 ps
    own checks failed: check-views

Run 60 is the 80 MHz grade's sign-off, run 61 the 100 MHz grade's and run 62
the variant's. The lock was not compared, since the clone has no lock beside
it. The figures of all three went into ``runs/signoff.csv``. Every figure of
runs 60 and 62 equals that of runs 57 and 59 where the run measured it, and
run 61's power and drop equal those of a ``--only power,ir`` run of the
100 MHz level on run 58's build with the 10 ns workload (154.24 mW,
0.056%). Run 62's ``frozen`` check kept the base layers, pins and outline:
0 cells added, removed, resized or moved, and 10 nets rerouted. Its worst
setup and hold slack equal the 100 MHz grade's within 0.1 ps.

Every own check passed but the view read-back: the floorplan and scan check
(utilization 47.54% by the specification's formula), the scan shift
simulation of the block and of the variant (nine chains, 534 spare flops off
them), the four-state reset check, and the equivalence of the synthesized
and placed netlists with the RTL. The view read-back passed 27 of 28 items
in each grade. Its item ``abstract slow`` failed in both, on five of 24 port
rows, by 0.1 to 1.0 ps beyond the derived tolerance:

.. list-table:: View read-back, failing rows at ss_100C_1v60 (both grades alike)
   :header-rows: 1

   * - Row
     - Difference (ps)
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

The input rows are setup and hold tables, which the view step does not
anchor, and their differences are an offset of the same size at both
edges; the output rows are the falling clock-to-output tables between
their kept points. Neither was traced further, no tolerance was widened,
and the item stands in ``tb/pending`` as ``view_readback``. The rows passed
on run 56's build, whose layout had not yet its pixel-port work. Release
2.0 is therefore not a release candidate, and the release bars were not
run. The same read-back shows what a top level will see at 100 MHz: with the
block's own constraint view, which drops the common-path credit that the
sign-off's reference pin gives, ``pix_tready`` reads -0.138 ns falling at
ss in the flat timing of the views' parasitics, and -0.024 ns with the
sign-off's constraints on those parasitics, where the sign-off's own
extraction gives +0.069 ns or more. The integration notes' 100 MHz budgets
rest on the sign-off's figure.

Release 2.0 against release 1.2
-------------------------------

Release 1.2's figures are those of run 43 (a clean checkout of b4ee238),
with its 10 ns timing from run 47. Cells by kind come from the final DEF by
``scripts/cell_kinds.py``, the trees from ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Cells after synthesis
     - 25,910 (synthesized at 12.5 ns)
     - 26,184 (synthesized at 10 ns)
   * - Logic cells in the final layout, with buffers and the tree
     - 34,362
     - 34,567, 463,924 um2
   * - Spare cells
     - 3,204 (267 groups)
     - 3,204 (267 groups), 32,405 um2
   * - Decap and fill cells
     - 183,289 and 20,323
     - 183,753 and 20,699
   * - Taps
     - 37,082
     - 37,082
   * - Utilization by the specification's formula
     - 47.46% (spares left out)
     - 47.54% (spares left out)
   * - Sign-off's ``utilisation_pct`` (taps and spares counted)
     - 50.34%
     - 50.33%
   * - Worst setup slack at ss, 80 MHz (ns)
     - +1.037
     - +2.569
   * - Worst setup slack at ss, 100 MHz (ns)
     - -1.573, 265 endpoints failing (run 47)
     - +0.069
   * - Worst hold slack at ff, both grades (ns)
     - +0.119
     - +0.015
   * - Mean clock insertion at the flops, ss and ff (ns)
     - 4.184 and 1.534
     - 4.515 and 1.646
   * - Skew of the flops' late arrivals, ss and ff (ns)
     - 0.230 and 0.122
     - 0.269 and 0.122
   * - Depth to a flop, clock gates (cells)
     - 9 to 11, 13 gates
     - 11 to 14, 19 gates (copies included)
   * - Power on the workload at tt, 80 MHz (mW, estimate)
     - 122.4
     - 123.5
   * - Power on the workload at tt, 100 MHz (mW, estimate)
     - not measured
     - 154.2
   * - Static drop, VSS and VDD, 80 MHz
     - 0.045%, 0.040%
     - 0.045%, 0.040%
   * - Static drop, VSS and VDD, 100 MHz (7.5 mW a macro)
     - not measured
     - 0.056%, 0.050%
   * - ``tile_cycles``, ``tile_cycles_max``, paced period
     - 3,987, 4,096, 4,096
     - 3,987, 4,096, 4,096
   * - ``set_test_cycles``
     - 4
     - 4
   * - Coverage, lines and branches
     - 98.9%, 98.1%
     - 98.9%, 98.1%
   * - Mutants, every bench (whole sign-off): all, control
     - 29 of 30, 17 of 20 (run 43)
     - 29 of 30, 18 of 20 (run 60)
   * - Mutants, the top-level bench alone (release bars): all, control
     - 27 of 30, 18 of 20 (run 45)
     - 26 of 30, 18 of 20 (run 60's notes)
   * - View read-back, smallest margin
     - 0.5 ps
     - -1.0 ps: the item fails (see above)

The synthesized netlist grew by 274 cells. Synthesis at 10 ns alone added
1,284 cells to release 1.2's RTL (run 48), mostly in faster carry networks,
the lifting pipe's new form took about 700 off the transform again, and the
output stage's skid register added about 60. The tree is deeper, and costs the port
paths more OCV, as ``runs/pixel_port_01.rst`` shows. The pictures are
``doc/layout.png`` and ``doc/spares.png``, both drawn by this run.

Worst paths, 100 MHz grade
--------------------------

Taken from run 61's reports by ``scripts/timing_excerpt.py``. The five worst
setup paths are pixel inputs; the worst internal path has +0.15 ns or more.

.. list-table:: func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[2]``
     - ``u_pix_rx.in_data[2]$_DFF_P_``
     - clk
     - +0.069
     - 1
   * - ``pix_tdata[1]``
     - ``u_pix_rx.in_data[1]$_DFF_P_``
     - clk
     - +0.105
     - 1
   * - ``pix_tdata[4]``
     - ``u_pix_rx.in_data[4]$_DFF_P_``
     - clk
     - +0.117
     - 1
   * - ``pix_tdata[3]``
     - ``u_pix_rx.in_data[3]$_DFF_P_``
     - clk
     - +0.144
     - 1
   * - ``pix_tdata[0]``
     - ``u_pix_rx.in_data[0]$_DFF_P_``
     - clk
     - +0.145
     - 1

.. list-table:: func: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +0.015
     - 1

.. list-table:: shift: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_reg_file.shadow[5]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[1]$_DFFE_PP1P_``
     - path delay
     - +7.736
     - 2
   * - ``u_reg_file.shadow[0]$_DFFE_PP_``
     - ``u_reg_file.cfg_min_plane[0]$_DFFE_PP0P_``
     - path delay
     - +7.870
     - 1
   * - ``u_reg_file.shadow[8]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[4]$_DFFE_PP1P_``
     - path delay
     - +7.945
     - 1
   * - ``u_reg_file.shadow[4]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[0]$_DFFE_PP1P_``
     - path delay
     - +7.961
     - 1
   * - ``u_reg_file.stat_held[7]$_DFFE_PP_``
     - ``u_reg_file.status_set_latency[7]$_DFFE_PP0P_``
     - path delay
     - +7.970
     - 1

.. list-table:: shift: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +0.015
     - 1

Worst paths, 80 MHz grade
-------------------------

Taken from run 60's reports.

.. list-table:: func: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[2]``
     - ``u_pix_rx.in_data[2]$_DFF_P_``
     - clk
     - +2.569
     - 1
   * - ``pix_tdata[1]``
     - ``u_pix_rx.in_data[1]$_DFF_P_``
     - clk
     - +2.605
     - 1
   * - ``pix_tdata[4]``
     - ``u_pix_rx.in_data[4]$_DFF_P_``
     - clk
     - +2.617
     - 1
   * - ``pix_tdata[3]``
     - ``u_pix_rx.in_data[3]$_DFF_P_``
     - clk
     - +2.644
     - 1
   * - ``pix_tdata[0]``
     - ``u_pix_rx.in_data[0]$_DFF_P_``
     - clk
     - +2.645
     - 1

.. list-table:: func: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +0.015
     - 1

.. list-table:: shift: worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``u_reg_file.shadow[5]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[1]$_DFFE_PP1P_``
     - path delay
     - +10.236
     - 2
   * - ``u_reg_file.shadow[0]$_DFFE_PP_``
     - ``u_reg_file.cfg_min_plane[0]$_DFFE_PP0P_``
     - path delay
     - +10.370
     - 1
   * - ``u_reg_file.shadow[8]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[4]$_DFFE_PP1P_``
     - path delay
     - +10.445
     - 1
   * - ``u_reg_file.shadow[4]$_DFFE_PP_``
     - ``u_reg_file.cfg_budget[0]$_DFFE_PP1P_``
     - path delay
     - +10.461
     - 1
   * - ``u_reg_file.stat_held[7]$_DFFE_PP_``
     - ``u_reg_file.status_set_latency[7]$_DFFE_PP0P_``
     - path delay
     - +10.470
     - 1

.. list-table:: shift: worst hold path at ff_n40C_1v95
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Cells
   * - ``pix_tdata[10]``
     - ``u_pix_rx.in_data[10]$_DFF_P_``
     - clk
     - +0.015
     - 1
