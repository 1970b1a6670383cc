Run 97: four faults of the 2.2 RTL, their tests and mends
=========================================================

Three faults made a legal tile take more than 4,096 cycles, and one let a
status read after a short core reset take the snapshot while it changed. No
coded bit was wrong in any of them. Each got a test in the project's own
benches first, committed with its failing run, then the mend. The figures
below are from the unit benches in the simulator and in Verilator, which
agree in every figure.

Next plane's read-ahead
-----------------------

The front turned to the next plane only once the plane was sorted, during
its refinement, and never walked the next plane's octave levels there. The
tile ``stripes`` (decisions by plane 52, 594, 300, 311, 616, 799, 689, 688
and 47 from plane 10) ends plane 9 with a long ``Q16`` step and three
refinement bins, so plane 8's first quad came 7 cycles after its ask::

    ERROR tile 1: capped tile takes 4098 cycles, more than 4096
    ERROR tile 1: 2 idle coder cycles after its first take, lead 64
    CAPPED 5 tiles, worst 4098 cycles, 5 over 4096

The read-ahead now starts once the plane has asked for all its own quads and
walks, the ``Q8`` and ``Q16`` walks once the plane can push nothing more
ahead of theirs, and the octave walks in the refinement (two flops). Plan
``stripes``: 4,096 cycles a tile and no idle cycle. Of 360 generated smooth
tiles at the cap, 52 took 4,097 to 4,103 cycles before and none after.

Refinement list after a budget stop
-----------------------------------

After a budget stop the next tile launches with only its two launch entries
queued, so the back's empty cycles in its first planes reach the coder. In
``top_split`` behind ``scatter`` stopped at decision 3,000 the queue ran
empty 19 cycles after the stop, at a refinement bin of plane 9::

    ERROR tile 3: capped tile takes 4097 cycles, more than 4096
    ERROR: 1 bubbles inside tiles, limit 0

The list's pass over the next plane now starts as soon as this plane's reads
are issued, at low priority until the plane is sorted (one flop). Plan
``top_split``: 4,096 cycles from the stop, no idle cycle. Of 1,870 generated
capped tiles behind stops, 4 took 4,097 cycles before and none after. The
launch after a stop still has no lead of its own: a launch writes two
entries, and every later one goes through the packet register. A tile whose
first planes hold an empty cycle that the earlier pass does not remove would
still idle the coder once; none of the generated tiles did.

Outstanding run in the packer
-----------------------------

The packer wrote an event in 32-bit chunks, one a cycle, and the coder
stopped when eight events waited behind a long run. A generated stream
(``model/gen_outstanding.py``) holds 2,002 outstanding bits at its budget
stop after 3,114 decisions, the most that 63 words allow::

    error: tile 4 (pairs_b63_p00) took 4152 cycles from the end of the tile
    ahead (0 waiting for output), more than 4096: 56 stall cycles after
    decision 11, 56 with the event queue full

An event now takes at most two chunk cycles, and the whole words of a long
run go to a four-entry run writer that fills their addresses in free write
cycles. The packer grows from 1,607 to about 2,071 cells; a 128-entry event
queue would have cost about 9,000. Coder bench seed 13: 4,096 cycles, no
stall. The coder's time check leaves out cycles spent waiting for a record
slot or the header queue, which only short tiles back to back reach.

Status and configuration crossings against a short core reset
-------------------------------------------------------------

A directed bench of ``reg_file`` (real time, 100 MHz and 80 MHz against
25 MHz) sweeps core reset pulses against the status and configuration
handshakes and measures the time from the last change of ``stat_held`` or
the shadow to the other side's take::

    ERROR: stat_held changed 1.000 ns before the status take at 820.000 ns,
    less than one clk period (10.000 ns)
    ERROR: configuration: the request raised at 17955540.000 ns falls at
    17955580.000 ns on the core's answer without a copy at 17955499.000 ns

The core now answers a status request that was open when it left reset
without a capture, and both register-side handshakes close only on an
acknowledge seen low within their own request.

.. list-table::
   :header-rows: 1

   * - Clock
     - Colliding trials before
     - Early configuration closes before
     - Least snapshot margin after
   * - 10 ns
     - 1,120 of 6,600
     - 5,360
     - 90.25 ns
   * - 12.5 ns
     - 1,510 of 8,250
     - 3,319
     - 82.75 ns

The configuration side's early closes left no wrong value in the core in
these runs, because its copy lands 2 to 3 ``clk`` cycles after the load.
``hk_rst_n`` is not swept.

Other runs
----------

Every plan of the set engine bench (16), every coder run (13), the top-level
bench's 12 runs, the clock gating bench and the four-state reset check pass
on commit 22df09d. The set-test latency stays 4. The plan ``handover_busy``
now stops ``sparse`` inside its front's eight pyramid reads (30 of 61 rows
read in the lead), since the earlier read-ahead spread the ``noise`` tile's
reads. The ``bands`` tile below the cap keeps its one idle cycle, which
comes from the eight slots of the ``Q8`` look-ahead. With the packer no
longer stalling inside a tile, the locked bench's ``extremes`` run no longer
stalls the coder there, and mutant 28 (``credit_before_negative`` inverted)
survives the design's own bench; only the coder bench's runs with gaps reach
that branch. The mutant count was taken in a separate checkout, not in a
whole sign-off.
