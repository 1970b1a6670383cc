Run 30: release 1.0
===================

The release bars ran on commit 9af467a, which is 4bb264f with the record,
README and notes of run 29, in the same checkout and build as run 29::

    signoff run signoff/sepiolite_enc.toml --release -j 4 --out build/signoff-release

It took 39 minutes. At a release nothing may be open and the clock gating
bench, an extra bench, no longer counts for coverage or mutants. The
verdict::

    PASS  coverage     3 of 3 items passed, 781 s
    PASS  bench        16 of 16 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 2075 s
            note: survivor 12 (all): rtl/code_pack.sv:56: u_code_pack.queue_valid[5] stuck at 1 in 'queue_any | queue_valid[i]', in the logic of u_code_pack.queue_any
            note: survivor 19 (all): rtl/clock_gate.sv:8: u_xform_ctrl.g_lane[0].u_col.u_gate.test_enable stuck at 1 at pin SCE of u_xform_ctrl.g_lane[0].u_col.u_gate.u_cell
            note: survivor 28 (all): rtl/set_engine.sv:127: u_set_engine.list_count[0] stuck at 0 in 'list_count == 2'd2', ...
            note: survivor 94 (control): rtl/set_qbig.sv:213: u_set_engine.u_qbig.head_requested[2] stuck at 1
    PASS  drc          3 of 3 items passed, 2330 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Bar
     - Required at a release
     - Result
   * - Lines covered
     - at least 90%
     - 98.7% (2,465 of 2,498)
   * - Branches covered
     - at least 90%
     - 97.8% (1,045 of 1,068)
   * - Mutants, all
     - at least 85%
     - 90% (27 of 30)
   * - Mutants, control logic
     - at least 70%
     - 95% (19 of 20, 4 more proved equivalent)

The ``record`` check compared every figure with those that run 29 wrote,
and all 18 items passed.

Mutants 12 and 19 were caught in run 29 by the clock gating bench alone.
Each only keeps a unit's clock running while the unit is idle (the output
packer's enable held by one queue slot, and the test enable of a column
lane's clock gate held high), which changes no output of the block, so no
top-level test can see them. They stay listed here and in the README.
Mutants 28 and 94 are the survivors of run 29.

Release 1.0 is commit 9af467a. CI (``.ci/run`` with an empty ``HOME``)
passed on a clean clone of it in 13 minutes 20 seconds.
