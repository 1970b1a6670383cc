Runs 75 to 82: whole sign-off of release 2.1
=============================================

Runs 75 to 78, four levels side by side
---------------------------------------

A clean clone of 4e79ded ran::

    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= \
      make signoff SIGNOFF_ARGS=--record THREADS=4

with the four levels side by side (``make -j 4``), the base levels at ``-j 4``
and the 2.1 levels at ``-j 3``. Three passed::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_revision_2_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_revision_2_1_f100: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and the 100 MHz base level failed::

    ERROR routing      5 of 6 items passed, 526 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 239 STEP 6614 ;; see build/signoff-f100/routing/tile46.log
    SIGNOFF FAIL sepiolite_enc_f100 (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The kernel had killed the router's rule check for want of memory::

    Out of memory: Killed process 28097 (openroad.bin) total-vm:8656500kB, anon-rss:8230352kB

The machine has 47 GB and no swap. Each level's routing check takes one
tile at a time at about 8 GB, its LVS about 6 GB and its DRC about 3.5 GB,
and with four levels in those checks at once they did not fit. The 2.0
sign-off had three levels side by side and fitted. Since make stopped at the
failed level, no own check ran. ``make signoff`` now runs two levels at a
time, each at ``-j 7`` (``SIGNOFF_LEVELS`` and ``SIGNOFF_JOBS``), and runs 79 to
82 repeat the whole sign-off in that way. Runs 75, 77 and 78 gave the same
figures as 79, 81 and 82.

Runs 79 to 82
-------------

A clean clone of 18d6726 ran the same command. It took 107
minutes, of which each pair of levels took 48 minutes, and
gave::

    SIGNOFF PASS sepiolite_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_f100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_revision_2_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sepiolite_enc_revision_2_1_f100: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks failed: check-floorplan-2.1

Run 79 is the 2.0 base at 80 MHz, run 80 the base at 100 MHz, run 81 release
2.1 at 80 MHz and run 82 release 2.1 at 100 MHz. The pending list holds two
rows of the project's own, ``spare_reach_routed`` and
``scan_enable_fanout_routed``, which no check of the sign-off reads (see
below).

The base
--------

No file that the base build reads differs from 1c08a3f: ``git diff --stat
1c08a3f 18d6726`` outside ``runs/``, ``doc/`` and the README names the
Makefile (the sign-off and check targets and an include), ``flow/eco.mk``,
``tools/checks.mk``, ``tools/README.rst``, ``eco/revision_2_1.*``, the
sign-off configurations, ``tb/pending`` and the scripts
``check_floorplan.py``, ``def_digest.py``, ``merge_gate_copies.py``,
``net_slack.tcl`` and ``timing_excerpt.py``. The RTL, the bench, the
constraints, the flow's Tcl, ``flow/layout.mk``, ``flow/backend.mk``,
``tools/tools.mk``, ``tools/synth.tcl`` and the kit and GDS scripts are
unchanged, and the Makefile's rules for the kit, synthesis and layout read
as they did. ``make base-digest`` then found the base DEF of this run equal
to ``runs/base_2_0.digest`` (run 73) in every section::

    outline 2144 f03b6c1c56d4d0b679d8d25be4288d002ec117556125698983e1a85f0d7e2f24
    cells 37781 9137a4638b5e98cd1ed651f52a2930ebaef6fad0688c0e0f84b7bc4be9dd8b52
    fill 241534 1966226ad7be4e1ee49813d69896d398fca6c7e800069fb8fba1b551e398571a
    pins 154 a850027582e6714db08637fff42d5fd956da14269167f47356278df8bc2fde4d
    base_layers 140445 6a32035f89afaeb4f3843993e43d26118d98ff8ac3cdcb35e7b6295b8fce3f54
    all 1c22b7dd77e84be989bb975ecaf442f7fbdad2ac33fa79713fa0b75ab16d9b0b
    PASS base digest: equal to runs/base_2_0.digest

The base levels gave the figures of runs 67 and 68 to the last digit, and
the layout and spares pictures have the same pixels as the committed ones.

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, 80 MHz (run 67)
     - 2.1, 80 MHz (run 81)
     - 2.0, 100 MHz (run 68)
     - 2.1, 100 MHz (run 82)
   * - Worst setup at ss
     - +2.569 ns
     - +2.569 ns
     - +0.069 ns
     - +0.069 ns
   * - Worst hold at ff
     - +0.015 ns
     - +0.015 ns
     - +0.015 ns
     - +0.015 ns
   * - Workload power at tt
     - 123.52 mW
     - 123.52 mW
     - 154.24 mW
     - 154.24 mW
   * - Static drop, worst rail
     - 0.045%
     - 0.045%
     - 0.056%
     - 0.056%
   * - Wire length
     - 2,013,070 um
     - 2,013,069 um
     - 2,013,070 um
     - 2,013,069 um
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

Every figure is within 2% of 2.0's, most of them equal. The wire length
differs by 1.2 um, the two revision nets' new wires less their old ones.

The ``frozen`` check of both 2.1 levels kept the base layers, pins and
outline of the base built in the same run, and its figures meet the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 80 MHz
     - 100 MHz
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 8
     - 2
     - 2

The ECO stage's report names the nets, and ``make eco-net-slack`` times
each at ss and ff:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Slack
   * - ``u_reg_file._047_`` (``ID[1]``)
     - moves from ``HI`` to ``LO``, rerouted
     - no timing path: a tie cell drives it
   * - ``u_reg_file._052_`` (``ID[2]``)
     - moves from ``LO`` to ``HI``, rerouted
     - no timing path: a tie cell drives it
   * - ``u_reg_file.g_revision[1].u_tie._1_``
     - open net, moves from ``LO`` to ``HI``
     - no pin to time, no wire
   * - ``u_reg_file.g_revision[2].u_tie._1_``
     - open net, moves from ``HI`` to ``LO``
     - no pin to time, no wire

The ``registers`` run of the patched bench passed on the patched RTL and on
the synthesized and final netlists of both levels, so ``ID`` reads
``0x5E10_0104`` on the 2.1 final netlist.

Mutants
-------

A whole sign-off counts mutants over every bench, the design's own and the
clock gating bench: 29 of 30 and 18 of 20 in control logic in both 2.1 runs,
as in runs 67 and 68. By the design's own top-level bench alone, which is
what the release bars take, the counts are 26 of 30 (86.7%) and 18 of 20.
The survivors are 27 (all) and 95 and 103 (control), as in 2.0. Mutant 107,
whose proof ran out of time in the rehearsal's runs 62 and 69, was proved
equivalent in both 2.1 runs, as in runs 67 and 68, and counts as neither
caught nor missed.

Own checks
----------

``make own-checks`` ran every check after the four sign-offs, each on the
build named:

.. list-table::
   :header-rows: 1

   * - Check
     - Build read
     - Result
   * - ``check-floorplan``
     - base, placed DEF
     - 15 passed
   * - ``scan-shift``
     - base, final netlist
     - all nine chains shift
   * - ``xcheck``
     - RTL and bench of 2.0
     - pass, 200 cycles with every control output known
   * - ``check-views``
     - base views, both grades
     - 30 of 30 items in each grade
   * - ``equiv``, ``equiv-placed``
     - base, synthesized and placed netlists, against the RTL of 2.0
     - equivalent
   * - ``base-digest``
     - base, final DEF
     - equal to the digest of 1c08a3f's build
   * - ``scan-shift-2.1``
     - 2.1, final netlist
     - all nine chains shift
   * - ``equiv-2.1``
     - 2.1, final netlist with the six gate copies merged, against the
       patched RTL
     - equivalent
   * - ``xcheck-2.1``
     - patched RTL and bench
     - pass, 200 cycles with every control output known
   * - ``check-floorplan-2.1``
     - 2.1, routed DEF
     - 13 passed, 2 failed: ``scan enable tree`` (25 loads on a net, 21
       nets above 20) and ``spare groups`` (33 cells beyond 100 um, at most
       143.8 um), as in run 74
   * - ``check-views-2.1``
     - 2.1 views, both grades
     - 30 of 30 items in each grade

The two failed items are properties of the 2.0 base's placement, which a
metal-only release keeps, and ``runs/eco_02.rst`` gives their cause. They
stand in ``tb/pending``. At 100 MHz the 2.1 views read ``pix_tready`` as the
2.0 views do: -0.138 ns with the block's own constraint view and -0.145 ns
through the abstract, against the sign-off's +0.276 ns (run 66 gives the
cause). ``make eco-views-diff`` on this build found the LEF and every
constraint view equal to 2.0's; the netlist differs in 4 lines (the two tie
cells' pins), each Liberty view in 2 or 3 values of ``hk_clk`` (its
``minimum_period``, 6.64585 ns in 2.0 and 6.64526 ns in 2.1 at ss, and one
rounded entry of ``max_clock_tree_path``), each SPEF in 217 to 245 lines
(the two rerouted nets and their neighbours' coupling), and the GDS in the
rerouted wires.

Worst paths
-----------

Taken from runs 81 and 82's reports by ``scripts/timing_excerpt.py``
(``--hold-count 5``). The tables equal those of runs 67 and 68 line for
line.

.. list-table:: 80 MHz (run 81), func: worst setup paths at ss_100C_1v60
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

.. list-table:: 80 MHz (run 81), func: worst hold paths at ff_n40C_1v95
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
   * - ``pix_tlast``
     - ``u_pix_rx.in_last$_DFF_P_``
     - clk
     - +0.018
     - 1
   * - ``pix_tdata[6]``
     - ``u_pix_rx.in_data[6]$_DFF_P_``
     - clk
     - +0.020
     - 1
   * - ``pix_tuser``
     - ``u_pix_rx.in_user$_DFF_P_``
     - clk
     - +0.029
     - 1
   * - ``pix_tdata[11]``
     - ``u_pix_rx.in_data[11]$_DFF_P_``
     - clk
     - +0.030
     - 1

.. list-table:: 100 MHz (run 82), func: worst setup paths at ss_100C_1v60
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

.. list-table:: 100 MHz (run 82), func: worst hold paths at ff_n40C_1v95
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
   * - ``pix_tlast``
     - ``u_pix_rx.in_last$_DFF_P_``
     - clk
     - +0.018
     - 1
   * - ``pix_tdata[6]``
     - ``u_pix_rx.in_data[6]$_DFF_P_``
     - clk
     - +0.020
     - 1
   * - ``pix_tuser``
     - ``u_pix_rx.in_user$_DFF_P_``
     - clk
     - +0.029
     - 1
   * - ``pix_tdata[11]``
     - ``u_pix_rx.in_data[11]$_DFF_P_``
     - clk
     - +0.030
     - 1

In ``shift`` the worst setup slack at ss is +10.236 ns at 80 MHz and
+7.736 ns at 100 MHz, and the worst hold slack at ff +0.015 ns, as in 2.0.
