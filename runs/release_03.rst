Run 45: release 1.2
===================

The release bars ran on commit d5b1963, which is b4ee238 with the records of
runs 43 and 44, the README, the integration notes and the review table, in
the same checkout and build as run 43::

    signoff run signoff/sepiolite_enc.toml --release -j 4 --out build/signoff-release

It took 52 minutes, 48 of them in DRC. The verdict::

    PASS  bench        16 of 16 items passed, 1177 s
    PASS  coverage     3 of 3 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 2354 s
            note: survivor 13 (all): rtl/code_pack.sv:56: u_code_pack.queue_valid[5] stuck at 1 in 'queue_any | queue_valid[i]', ...
            note: survivor 18 (all): rtl/clock_gate.sv:8: u_xform_ctrl.g_lane[0].u_col.u_gate.test_enable stuck at 1 at pin SCE of ...
            note: survivor 28 (all): rtl/set_engine.sv:130: u_set_engine.list_count[0] stuck at 0 in 'list_count == 2'd2', ...
            note: survivor 95 (control): rtl/set_qbig.sv:234: u_set_engine.u_qbig.g_queue[2].head_asked_q stuck at 1 ...
            note: survivor 103 (control): rtl/set_qbig.sv:202: bit 1 of 'next_ptr + 1'b1' inverted, ...
    PASS  drc          3 of 3 items passed, 2856 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Bar
     - Required at a release
     - Release 1.1 (run 39)
     - Release 1.2 (run 45)
   * - Lines covered
     - at least 90%
     - 98.9% (2,508 of 2,536)
     - 98.9% (2,509 of 2,537)
   * - Branches covered
     - at least 90%
     - 98.1% (1,073 of 1,094)
     - 98.1% (1,075 of 1,096)
   * - Mutants, all
     - at least 85%
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Mutants, control logic
     - at least 70%
     - 85% (17 of 20, 1 more proved equivalent)
     - 90% (18 of 20, 3 more proved equivalent)

Mutant 107 (``spare_count != 2'd2`` stuck at 1 in the output FIFO), a
survivor of runs 36 and 39, was proved equivalent in this run, together
with mutants 97 and 111, so the control draw's two survivors are 95 and
103. Why the proof now closes on 107, whose RTL did not change, was not
traced. As before, only the design's own bench counts at a release, so the
clock gating bench's catches of mutants 13 and 18 are left out, and the
reasons given in run 36 for 28, 95 and 103 are arguments, not proofs.

The ``record`` check compared the 17 figures of ``runs/signoff.csv`` with
those that the run measured, and every one was equal.

Release 1.2 is commit d5b1963. CI (``.ci/run`` with an empty ``HOME``)
passed on a clean clone of d5b1963 in 15 minutes 1 second (run 46).
