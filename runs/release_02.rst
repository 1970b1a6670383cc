Run 39: release 1.1
===================

The release bars ran on commit 73e8217, which is f18d4df with the run
records of runs 37 and 38, the README and two corrected sentences of the
specification, in the same checkout and build as run 37::

    signoff run signoff/sepiolite_enc.toml --release -j 4 --out build/signoff-release

It took 43 minutes. The verdict::

    PASS  coverage     3 of 3 items passed, 805 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 2107 s
            note: survivor 13 (all): rtl/code_pack.sv:56: u_code_pack.queue_valid[5] stuck at 1 in 'queue_any | queue_valid[i]', ...
            note: survivor 18 (all): rtl/clock_gate.sv:8: u_xform_ctrl.g_lane[0].u_col.u_gate.test_enable stuck at 1 at pin SCE of ...
            note: survivor 28 (all): rtl/set_engine.sv:130: u_set_engine.list_count[0] stuck at 0 in 'list_count == 2'd2', ...
            note: survivor 95 (control): rtl/set_qbig.sv:234: u_set_engine.u_qbig.g_queue[2].head_asked_q stuck at 1 ...
            note: survivor 103 (control): rtl/set_qbig.sv:202: bit 1 of 'next_ptr + 1'b1' inverted, ...
            note: survivor 107 (control): rtl/out_fifo.sv:116: 'spare_count != 2'd2' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 2549 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sepiolite_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Bar
     - Required at a release
     - Release 1.0 (run 30)
     - Release 1.1 (run 39)
   * - Lines covered
     - at least 90%
     - 98.7% (2,465 of 2,498)
     - 98.9% (2,508 of 2,536)
   * - Branches covered
     - at least 90%
     - 97.8% (1,045 of 1,068)
     - 98.1% (1,073 of 1,094)
   * - Mutants, all
     - at least 85%
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Mutants, control logic
     - at least 70%
     - 95% (19 of 20, 4 more proved equivalent)
     - 85% (17 of 20, 1 more proved equivalent)

At a release only the design's own bench counts, so the clock gating
bench's catches of mutants 13 and 18 are left out. Each only keeps an idle
unit's clock running, which changes no output of the block. Mutants 28, 95,
103 and 107 are the survivors of run 36, and its record gives the reasons
why no stimulus at the ports reaches them. Those reasons are arguments
from the RTL, not proofs.

The ``record`` check compared the 17 figures of ``runs/signoff.csv`` with
those that the run measured, and every one was equal.

Release 1.1 is commit 73e8217.
CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 014a874,
the commit that records this run, in 13 minutes 40 seconds.
