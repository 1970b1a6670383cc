Run 34: the set engine's deeper Q4 read-ahead and the armed front's own pyramid port
====================================================================================

Run 32 left two plans of the set engine's unit bench failing. In ``bands``
the tile ``bands_capped`` took 4,098 cycles because its ``Q4`` look-ahead
asked for a splitting quad only three cycles before the pop, and in
``handover_busy`` a tile launched after a budget stop inside the stopped
tile's pyramid reads was refused the pyramid port. A trial fixed both with
a ``Q4`` read-ahead of 16 entries and with the armed front ahead of the
back's front on the pyramid port for ten cycles. A review of that trial
showed that the priority idles the tile ahead instead when a hand-over
falls in its ``Q4`` step (finding 29 of the review table), and the plan
``late_split`` was written for that case: ``ll3_bands`` handed over at
every decision of ``late_split``'s plane-4 ``Q4`` step and at leads of 14
to 40 before ``late_split2``. The merged change gives the armed front the
pyramid's port 0 in place of the priority, and keeps each read-ahead
queue's head in a register loaded in the pop cycle.

The unit bench on commit 52df81d (``make unit-set-engine``)::

    handover_busy seed 1: SUMMARY 62 tiles, 0 bubbles inside tiles, 152 cycles between tiles, set-test latency 4, 0 errors
    CAPPED 31 tiles, worst 4096 cycles, 0 over 4096
    bands seed 1: SUMMARY 9 tiles, 1 bubbles inside tiles, 8 cycles between tiles, set-test latency 4, 0 errors
    CAPPED 6 tiles, worst 4096 cycles, 0 over 4096
    late_split seed 1: SUMMARY 176 tiles, 0 bubbles inside tiles, 175 cycles between tiles, set-test latency 4, 0 errors
    CAPPED 88 tiles, worst 4096 cycles, 0 over 4096
    unit-set-engine: 14 passed, 0 listed misses, 0 failed

.. list-table::
   :header-rows: 1

   * - Plan
     - RTL of release 1.0
     - Priority trial
     - Commit 52df81d
   * - ``bands``
     - fails, ``bands_capped`` 4,098 cycles
     - passes
     - passes, 4,096; the ``bands`` tile below the cap has 1 idle cycle (6)
   * - ``handover_busy``
     - fails, up to 4,100 cycles and 4 idle cycles after a first take
     - passes
     - passes, 31 tiles at the cap, 4,096 each
   * - ``late_split``
     - fails, all 88 tiles at the cap 4,097 cycles
     - fails, two tiles 4,097 cycles
     - passes, 88 tiles at the cap, 4,096 each

The remaining idle cycle of the ``bands`` tile lies in its octave walk at
plane 5, below the cap. Every other plan gives the same decisions and
cycles as before, the set-test latency stays 4, and the top-level bench
passes all twelve runs in both simulators. Synthesis gives 25,974 cells
(the set engine 15,158) and meets its own timing estimate by 0.07 ns. The
new port checks were each seen to fail on a planted fault: both fronts on
port 0, and both on port 1. The top-level assertion on port 0 was not hit
by any planted fault in the top-level bench; only the unit bench's checks
caught the fault of both fronts on port 0.
