Sepiolite-ENC runs
==================

Every run that decided something has a record in this folder. Slack is the
worst at the slow corner (setup) and the fast corner (hold), after
extraction once the layout is routed; placement-stage slack is the
placer's estimate. Areas are standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - netlist of 20,682 cells
     - global placement
     - +0.69
     - 0
     -
     -
     -
     - 324,253 (flops at scan area)
     - ``place_01``
   * - 02
     - run 01's placement
     - routed, extracted
     - +0.95
     - 0
     - +0.04
     - 0 after detailed routing
     - 0 router violations
     -
     - ``route_01``
   * - 03
     - 6a2072e
     - top-level bench on the whole RTL
     -
     -
     -
     -
     -
     -
     - ``bench_01``
   * - 04
     - b614693
     - routed; sign-off of timing and layout only
     - +0.92
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 router violations
     - 374,404
     -
   * - 05
     - 161699e
     - whole sign-off: 27 passed, 3 failed
     - +1.01
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 (deck)
     - 371,111
     - ``signoff_02``
   * - 06
     - 7df1a2b
     - mutants only
     -
     -
     -
     -
     -
     -
     - ``mutants_01``
   * - 07
     - 161699e
     - scan shift simulation of the routed netlist
     -
     -
     -
     -
     -
     -
     - ``scan_01``
   * - 08
     - 47a60b2
     - whole sign-off from a clean checkout: 28 passed, ``rtl`` failed
     - +1.01
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 (deck)
     - 371,111
     - ``signoff_03``
   * - 09
     - 7df1a2b
     - signed off: SIGNOFF PASS, from a clean checkout
     - +1.01
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 (deck)
     - 371,111
     - ``signoff_04``
   * - 10
     - 1c36e0a
     - signed off again: SIGNOFF PASS, from a clean checkout
     - +1.01
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 (deck)
     - 371,111
     - ``signoff_05``
   * - 11
     - 1c36e0a with the clock gating bench
     - bench, coverage and mutants only
     -
     -
     -
     -
     -
     -
     - ``mutants_01``
   * - 12
     - b742ce0
     - CI from a clean checkout with an empty ``HOME``
     - +0.28 (placed)
     - 0
     -
     -
     -
     -
     - ``signoff_05``
   * - 13
     - 89f1f8c
     - signed off: SIGNOFF PASS, from a clean checkout, with the clock gating bench
     - +1.01
     - 0
     - +0.127
     - 3 tracks after global routing, 0 after detailed routing
     - 0 (deck)
     - 371,111
     - ``signoff_05``
   * - 14
     - 89f1f8c, list of compared registers changed
     - RTL comparison only: 365 registers differ
     -
     -
     -
     -
     -
     -
     - ``rtl_01``
   * - 15
     - bba2267
     - placed; the project's own checks on bad inputs
     -
     -
     -
     -
     -
     -
     - ``checks_01``
   * - 16
     - d0104f3, checked at 05523bf
     - hand-off views from a clean checkout, read back at a top level
     - +0.90
     - 0
     - +0.129
     -
     -
     -
     - ``views_01``
   * - 17
     - 776add1, guides varied, three seeds each
     - global placement; seed 1 of three guides routed
     - +0.51 (placed, the kept guide)
     - 0
     -
     -
     -
     -
     - ``place_02``
   * - 18
     - bba2267
     - routed, extracted; sign-off's electrical check only
     - +0.90 (flow's extraction)
     - 0
     - +0.129 (flow's extraction)
     - 3 tracks after global routing, 0 after detailed routing
     - 0 router violations
     - 371,111
     - ``route_02``
   * - 19
     - 3f36712
     - routed, extracted; CI's checks and sign-off's slack, clocks and electrical
     - +1.10
     - 0
     - +0.123
     - 2 tracks after global routing, 0 after detailed routing
     - 0 router violations
     - 369,164
     - ``route_02``
   * - 20
     - bba2267, list of compared registers removed
     - RTL comparison only, on the synthesized netlist: 363 registers differ,
       none with the five flag arrays declared with descending ranges
     -
     -
     -
     -
     -
     -
     - ``rtl_02``
   * - 21
     - 9ad0887
     - routed; power and drop alone, integration tables
     -
     -
     -
     -
     -
     -
     - ``integration_01``
   * - 22
     - 51d61af
     - design, bench, coverage and mutants only
     -
     -
     -
     -
     -
     -
     - ``mutants_02``
   * - 23
     - 1ce0763 (unit bench), a301f58 (top-level bench)
     - unit and top-level benches of the armed-front schedule; synthesis
     -
     -
     -
     -
     -
     -
     - ``bench_02``
   * - 24
     - a301f58
     - whole sign-off, clean clone: record failed (figures moved), RTL comparison open
     - +1.157
     - 0
     - +0.133
     -
     - 0
     - 443,210
     - ``signoff_06``
   * - 25
     - 7b04d16
     - design, bench, coverage and mutants only: survivor 29 caught by a new tile
     -
     -
     -
     -
     -
     -
     - ``mutants_02``
   * - 26
     - b7cd654
     - whole sign-off, clean clone: SIGNOFF PASS; own checks but the view read-back pass
     - +0.731
     - 0
     - +0.123
     - 1 track after global routing, 0 after detailed routing
     - 0
     - 446,990
     - ``signoff_07``
   * - 27
     - 63c857c on the build of run 26
     - view read-back only: the register port's misses closed by a driver term, the coded stream's left to the Liberty view
     -
     -
     -
     -
     -
     -
     - ``views_02``
   * - 28
     - 23e881a views and check on a build of 5ca384b
     - views and view read-back only: clock-to-output tables anchored, read-back 27 of 27
     -
     -
     -
     -
     -
     -
     - ``views_03``
   * - 29
     - 4bb264f
     - whole sign-off, clean clone: SIGNOFF PASS; every own check passes
     - +0.887
     - 0
     - +0.114
     - 1 track after global routing, 0 after detailed routing
     - 0
     - 452,419
     - ``signoff_08``
   * - 30
     - 9af467a on the build of run 29
     - release bars: SIGNOFF PASS; release 1.0
     - +0.887
     - 0
     - +0.114
     -
     - 0
     - 452,419
     - ``release_01``
   * - 31
     - d59082f
     - top-level bench with the run ``paced``: fails in its second phase, 4,102 cycles a tile (4,096 and 4,109 in turn), and in its third phase (added at 3ef4859), 4,103
     -
     -
     -
     -
     -
     -
     - ``bench_03``
   * - 32
     - 36e8a27
     - set engine unit bench with the plans ``handover``, ``handover_busy`` and ``bands``: the last two fail (4,100 and 4,098 cycles for tiles at the cap)
     -
     -
     -
     -
     -
     -
     - ``handover_01``
   * - 33
     - 8ea86a1 (the faster pyramid scan alone)
     - whole sign-off, clean clone, a fall-back while the set engine change was reviewed: SIGNOFF PASS; every own check passes
     - +0.795
     - 0
     - +0.128
     -
     - 0
     - 455,840
     - ``signoff_09``
   * - 34
     - 52df81d
     - set engine unit bench after the deeper ``Q4`` read-ahead and the armed front's own pyramid port: every plan passes, ``bands``, ``handover_busy`` and ``late_split`` included
     -
     -
     -
     -
     -
     -
     - ``handover_02``
   * - 35
     - 52df81d
     - whole sign-off, clean clone: SIGNOFF PASS; every own check passes; release 1.1 against 1.0
     - +0.901
     - 0
     - +0.103
     -
     - 0
     - 463,812
     - ``signoff_10``
   * - 36
     - 872697a (the ``carry`` tile in ``extremes``)
     - design, bench and mutant checks: 27 of 30 and 17 of 20 caught by the design's own bench, mutant 29 by ``extremes``
     -
     -
     -
     -
     -
     -
     - ``mutants_03``
   * - 37
     - f18d4df
     - whole sign-off, clean clone on a new machine: SIGNOFF PASS; every own check passes; every figure equal to run 35
     - +0.901
     - 0
     - +0.103
     -
     - 0
     - 463,812
     - ``signoff_11``
   * - 38
     - f18d4df
     - set engine unit testbench with a cycle probe: the four cycle tables of the specification, every listed cycle unchanged
     -
     -
     -
     -
     -
     -
     - ``tables_01``
   * - 39
     - 73e8217
     - release bars on the build of run 37: SIGNOFF PASS, 29 passed; coverage 98.9% and 98.1%, mutants 27 of 30 and 17 of 20
     - +0.901
     - 0
     - +0.103
     -
     - 0
     - 463,812
     - ``release_02``
   * - 40
     - f3cc545
     - layout of the 1.2 RTL with spare groups and decap; sign-off without the bench groups: SIGNOFF PARTIAL, 22 of 22 passed
     - +1.037
     - 0
     - +0.119
     -
     - 0
     - 496,700 (spares included)
     - ``spares_01``
   * - 41
     - 10c79f6
     - views of the same flow: read-back 27 of 27, smallest margin 0.5 ps; the timing model's late clock-to-output offset traced
     - +0.93 (view session)
     -
     - +0.05 (view session)
     -
     -
     -
     - ``views_04``
   * - 42
     - 9cf1320
     - ECO rehearsal on the routed block: variant's whole sign-off SIGNOFF PASS, 29 passed, ``frozen`` with 0 cells added or moved and 10 nets rerouted
     - +1.037
     - 0
     - +0.119
     -
     - 0
     - 496,700
     - ``eco_01``
   * - 43
     - b4ee238
     - whole sign-off of release 1.2, clean clone: SIGNOFF PASS, 28 passed; every own check passes; every figure equal to run 40
     - +1.037
     - 0
     - +0.119
     -
     - 0
     - 496,700 (spares included)
     - ``signoff_12``
   * - 44
     - b4ee238
     - the same ``make signoff``: the ECO rehearsal's variant, SIGNOFF PASS, 29 passed, ``frozen`` with 0 cells changed and 10 nets rerouted
     - +1.037
     - 0
     - +0.119
     -
     - 0
     - 496,700
     - ``signoff_12``
   * - 45
     - d5b1963
     - release bars on the build of run 43: SIGNOFF PASS, 29 passed; coverage 98.9% and 98.1%, mutants 27 of 30 and 18 of 20
     - +1.037
     - 0
     - +0.119
     -
     - 0
     - 496,700
     - ``release_03``
   * - 46
     - d5b1963
     - CI (``.ci/run``, empty ``HOME``) on a clean clone: passed in 15 minutes 1 second
     -
     -
     -
     -
     -
     -
     - ``release_03``
   * - 47
     - d5b1963
     - release 1.2's routed block timed at 10 ns by unit and cause: 265 failing endpoints
     - -1.573
     - -135.5
     - +0.09
     -
     -
     -
     - ``speed_01``
   * - 48
     - 198022c
     - the same RTL synthesized and laid out at 10 ns (27,194 cells): 13 endpoints fail
     - -0.089
     - -0.55
     - +0.05
     -
     -
     -
     - ``speed_01``
   * - 49
     - 073825c
     - clock gates copied beside their far sinks: mean insertion at ss 4.45 to 4.11 ns
     - -0.082
     -
     - +0.07
     -
     -
     -
     - ``pixel_port_01``
   * - 50
     - 9c7b9bd
     - pixel input nets kept from repair: no delay cell; sign-off's timing checks: hold -0.011 ns at three pixel inputs
     - -0.059
     -
     - +0.012 (sign-off -0.011)
     -
     -
     -
     - ``pixel_port_01``
   * - 51
     - 9c7b9bd with a leaf of the port registers' own
     - the leaf clocked them at the mean and ``pix_tready`` fell; taken out
     - -0.211
     -
     - -0.001
     -
     -
     -
     - ``pixel_port_01``
   * - 52
     - 0410c1f
     - smallest port buffer on each pixel input
     - -0.096
     -
     - +0.052
     -
     -
     -
     - ``pixel_port_01``
   * - 53
     - RTL of 19efb96, flow of 0410c1f
     - output stage, ``pix_tready`` flop, lifting pipe and ``in_valid`` in the RTL (26,194 cells)
     - -0.091
     -
     - -0.004
     -
     -
     -
     - ``pixel_port_01``
   * - 54
     - 19efb96 without the setup margin
     - pixel buffers and registers beside their pins
     - -0.045
     -
     - +0.024
     -
     -
     -
     - ``pixel_port_01``
   * - 55
     - 19efb96
     - setup margin of 0.1 ns on the global routes; sign-off's timing checks at 10 ns: setup +0.069, hold +0.015
     - +0.057
     - 0
     - +0.02
     -
     -
     -
     - ``pixel_port_01``
   * - 56
     - 25929da
     - views of both grades: timing views equal from 12.5 and 10 ns constraints; read-back 28 of 28 at each grade; 7 of 7 damaged copies caught
     -
     -
     -
     -
     -
     -
     - ``views_05``
   * - 57
     - 19efb96
     - whole sign-off, clean clone: ``sepiolite_enc`` SIGNOFF PASS, 28 passed
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 58
     - 19efb96
     - the same ``make signoff``: ``sepiolite_enc_f100`` FAIL on power and IR drop, the workload run at 12.5 ns
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 59
     - 19efb96
     - the same: the ECO variant at 10 ns, FAIL on power and IR drop alike
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 60
     - 9de1330
     - whole sign-off, clean clone: ``sepiolite_enc`` SIGNOFF PASS, 28 passed; own checks pass but the view read-back (27 of 28 in each grade)
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 61
     - 9de1330
     - the same ``make signoff``: ``sepiolite_enc_f100`` SIGNOFF PASS, 28 passed; 154.2 mW, drop 0.056%
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 62
     - 9de1330
     - the same: the ECO variant at 10 ns, SIGNOFF PASS, 29 passed, ``frozen`` with 0 cells changed and 10 nets rerouted
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_13``
   * - 63
     - 0b8cb72
     - CI (``.ci/run``, empty ``HOME``) on a clean clone: passed in 18 minutes 57 seconds
     -
     -
     -
     -
     -
     -
     - ``release_04``
   * - 64
     - 9de1330
     - release bars of ``sepiolite_enc`` on the build of run 60: SIGNOFF PASS, 29 passed; coverage 98.9% and 98.1%, mutants 26 of 30 and 18 of 20
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_04``
   * - 65
     - 9de1330
     - release bars of ``sepiolite_enc_f100`` on the same build: SIGNOFF PASS, 29 passed
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_04``
   * - 66
     - 9de1330
     - view read-back traced on the build of run 60: the port nets' delay calculation, now a term of the tolerance; both grades pass 30 of 30, and the seven damaged copies fail
     -
     -
     -
     -
     -
     -
     - ``views_06``
   * - 67
     - 0ec9e3d
     - whole sign-off, clean clone: ``sepiolite_enc`` SIGNOFF PASS, 28 passed; every own check passes, the view read-back 30 of 30 in each grade
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_14``
   * - 68
     - 0ec9e3d
     - the same ``make signoff``: ``sepiolite_enc_f100`` SIGNOFF PASS, 28 passed; 154.2 mW, drop 0.056%
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_14``
   * - 69
     - 0ec9e3d
     - the same: the ECO variant at 10 ns, SIGNOFF PASS, 29 passed, ``frozen`` with base layers, pins and outline unchanged
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_14``
   * - 70
     - 1c08a3f
     - release bars of ``sepiolite_enc`` on the build of run 67: SIGNOFF PASS, 29 passed; coverage 98.9% and 98.1%, mutants 26 of 30 and 18 of 20
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_05``
   * - 71
     - 1c08a3f
     - release bars of ``sepiolite_enc_f100`` on the same build: SIGNOFF PASS, 29 passed
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_05``
   * - 72
     - 1c08a3f
     - CI (``.ci/run``, empty ``HOME``) on a clean clone: passed in 19 minutes 13 seconds
     -
     -
     -
     -
     -
     -
     - ``release_05``
   * - 73
     - 1c08a3f
     - base build of a clean clone of release 2.0 to ``6_final.def``, digest written to ``runs/base_2_0.digest``
     -
     -
     -
     -
     -
     -
     - ``eco_02``
   * - 74
     - f91f0e4 to 373de90
     - release 2.1's change on a working build: both 2.1 levels passed every check but ``record``; 2 nets rerouted, no cell changed; own checks passed but the floorplan check's two routed-layout items; the final netlist proved equal once the clock gate copies were merged
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``eco_02``
   * - 75
     - 4e79ded
     - whole sign-off, four levels side by side: ``sepiolite_enc`` SIGNOFF PASS, 28 passed
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 76
     - 4e79ded
     - the same run: ``sepiolite_enc_f100`` SIGNOFF FAIL, its routing rules check killed for want of memory; no own check ran
     - +0.069
     - 0
     - +0.015
     -
     -
     - 496,329
     - ``signoff_15``
   * - 77
     - 4e79ded
     - the same run: ``sepiolite_enc_revision_2_1`` SIGNOFF PASS, 29 passed
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 78
     - 4e79ded
     - the same run: ``sepiolite_enc_revision_2_1_f100`` SIGNOFF PASS, 29 passed
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 79
     - 18d6726
     - whole sign-off, two levels at a time: ``sepiolite_enc`` SIGNOFF PASS, 28 passed; base digest equal to run 73's
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 80
     - 18d6726
     - the same run: ``sepiolite_enc_f100`` SIGNOFF PASS, 28 passed
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 81
     - 18d6726
     - the same run: ``sepiolite_enc_revision_2_1`` SIGNOFF PASS, 29 passed, no cell changed, 2 nets rerouted
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 82
     - 18d6726
     - the same run: ``sepiolite_enc_revision_2_1_f100`` SIGNOFF PASS, 29 passed; own checks passed but ``check-floorplan-2.1`` (two routed-layout items)
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``signoff_15``
   * - 83
     - 043e4e8
     - release bars of ``sepiolite_enc_revision_2_1`` on the build of runs 79 to 82: SIGNOFF PASS, 30 passed; coverage 98.9% and 98.1%, mutants 26 of 30 and 18 of 20
     - +2.569
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_06``
   * - 84
     - 043e4e8
     - release bars of ``sepiolite_enc_revision_2_1_f100`` on the same build: SIGNOFF PASS, 30 passed
     - +0.069
     - 0
     - +0.015
     -
     - 0
     - 496,329
     - ``release_06``
   * - 85
     - 043e4e8
     - CI (``.ci/run``, empty ``HOME``) on a clean clone: passed in 16 minutes 34 seconds
     -
     -
     -
     -
     -
     -
     - ``release_06``
   * - 86
     - cda2c18's parents
     - clock tree trials on one placement, skew bound and buffer list
     -
     -
     -
     -
     -
     -
     - ``layout_2_2_01``
   * - 87 to 90
     - ac81423's parents
     - routed layouts: pins from the table, pixel port buffers and tap, ``code_tready`` kept from repair
     -
     -
     -
     -
     -
     -
     - ``layout_2_2_01``
   * - 91
     - cda2c18
     - routed layout from an empty build folder; sign-off ``--only slack,clocks`` at both grades: passed
     - +0.208 (100 MHz)
     - 0
     - +0.059
     -
     -
     -
     - ``layout_2_2_01``
   * - 92
     - eafa068 to 8db4728
     - routed layouts with ``scan_en`` timed in shift, shift views, pixel port rows and taps; sign-off timing checks only: passed on 8db4728
     - +0.164 (100 MHz)
     - 0
     - +0.074
     -
     -
     -
     - ``layout_2_2_02``
   * - 93
     - 8db4728, clean clone beside the locked files
     - whole sign-off at both grades: every check but ``crossings`` (mode pins' entry); own checks passed on the same build
     - +0.164 (100 MHz)
     - 0
     - +0.074
     - 0
     - 0
     - 498,103
     - ``signoff_16``
   * - 94
     - b277cbf
     - release bars at both grades on run 93's build: SIGNOFF PASS
     - +0.164 (100 MHz)
     - 0
     - +0.074
     - 0
     - 0
     - 498,103
     - ``signoff_16``
   * - 95
     - b277cbf
     - CI on a clean clone: passed
     -
     -
     -
     -
     -
     -
     - ``signoff_16``
   * - 96
     - the rehearsal's edit list with a relay buffer, on the working build
     - rehearsal level, sign-off ``--only electrical,frozen,slack``: passed but for the stale pending row
     - +0.163 (100 MHz)
     - 0
     - +0.074
     -
     -
     -
     - ``signoff_16``
   * - 97
     - 5d1e63c to 22df09d
     - unit benches: each of the four faults fails before its mend and passes after
     -
     -
     -
     -
     -
     -
     - ``rtl_03``
   * - 98
     - the set engine's and register file's mends, working build
     - routed; 100 MHz sign-off ``--only slack,clocks,electrical``: electrical and clocks fail
     - +0.111 (100 MHz)
     - 0
     - +0.095
     -
     -
     -
     - ``layout_2_2_03``
   * - 99
     - 201e821
     - routed; 100 MHz ``--only slack,clocks,electrical`` passes, views' top-level check passes
     - +0.164 (100 MHz)
     - 0
     - +0.079
     -
     -
     -
     - ``layout_2_2_03``
   * - 100
     - 1b49a64
     - routed; both grades ``--only slack,clocks,electrical`` pass, 100 MHz setup goal missed at ``pix_tuser``
     - +0.090 (100 MHz), +2.590 (80 MHz)
     - 0
     - +0.082
     -
     -
     - 475,123
     - ``layout_2_2_03``
   * - 101
     - a40f1da
     - routed; 100 MHz ``--only slack,clocks,electrical``: clock slew at tt 0.53 ps over on 21 pins
     - +0.195 (100 MHz)
     - 0
     - +0.069
     -
     -
     -
     - ``layout_2_2_03``
   * - 102
     - a40f1da with leaves of 28 flops, working build
     - routed; 100 MHz ``--only slack,clocks,electrical``: clock slew 321 ps at a moved SRAM leaf, hold goal missed
     - +0.251 (100 MHz)
     - 0
     - +0.030
     -
     -
     -
     - ``layout_2_2_03``
   * - 103
     - eeb8fdb
     - set engine bench: plans ``turn_quad`` and ``stop_lead`` fail, 4,097 cycles a tile
     -
     -
     -
     -
     -
     -
     - ``rtl_04``
   * - 104
     - 1aedf5a
     - RTL mends; unit benches, locked bench, sign-off ``--only design,bench,coverage,mutants`` pass (26/30, 17/20)
     -
     -
     -
     -
     -
     -
     - ``rtl_04``
   * - 105
     - 046c235 to 5508f50, working builds
     - routed; 100 MHz ``--only slack,clocks,electrical`` over six tree variants, kept one passes
     - +0.186 (100 MHz)
     - 0
     - +0.070
     -
     -
     -
     - ``layout_2_2_04``
   * - 106
     - 5508f50, clean clone, empty ``HOME``
     - whole ``make signoff --record``: SIGNOFF PASS at both grades and the rehearsal, every own check passes
     - +2.686 (80 MHz), +0.186 (100 MHz)
     - 0
     - +0.070
     - 0
     - 0
     - 522,627
     - ``signoff_17``
   * - 107
     - 69cc223 on run 106's build
     - release bars of both grades
     -
     -
     -
     -
     -
     -
     - ``signoff_17``
   * - 108
     - 8025761, clean clone, empty ``HOME``
     - CI passes
     -
     -
     -
     -
     -
     -
     - ``signoff_17``
