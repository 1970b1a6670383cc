Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below was fixed in the
plan, and the last column names the test or run that covers it. Findings
1 to 9 come from the first review of the plan, and findings 10 to 12 from a
second review of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With set outcomes learned from a memory read behind the pop, three
       significant pixels popped in a row reach the coder 4, 6 and 8 cycles
       later, and a descent from 4x4 to a pixel idles the coder, so a tile at
       the decision cap takes up to 4,288 cycles.
     - high
     - Queue entries carry what decides their outcome (a set's index, a pixel
       group's pixels); the upper pyramid levels are in flops; the decision
       order is fixed in the specification.
     - Bench run ``workload`` (sparse tile at the cap): ``tile_cycles`` at
       most 4,096 and ``set_test_cycles`` at most 5. Bench run ``capped``
       (tiles at the cap back to back): ``tile_cycles_max`` at most 4,096.
       The pace check of every bench run: each paced tile at most 4,096
       cycles from the header ahead.
   * - 2
     - The octave set had no pyramid entry, so its first test needed five
       or more pyramid reads on every plane until it became significant.
     - medium
     - The octave-set maxima are derived from the upper nodes in flops at
       each tile's start.
     - Bench run ``workload`` with the ``flat_detail`` tile.
   * - 3
     - At an even 20 Mpixel/s input (one beat in four cycles), arrival,
       transform and coding add up to a tile every 4,424 cycles.
     - medium
     - The interface specification states the source's burst condition
       with its exact figure.
     - Bench run ``workload`` drives the source at the slowest rate that the
       burst condition allows.
   * - 4
     - In shift mode a 0 shifted into a reset synchronizer's second flop
       resets the core and clears every chain.
     - high
     - ``reset_sync`` passes its reset pin through in test mode; the reset
       crossing is listed for ``func`` with its own entry for ``shift``.
     - The scan shift simulation, with a pattern that puts 0 into every
       synchronizer flop.
   * - 5
     - The core copying live registers at a tile boundary can take a value
       that was never written if a write lands on the copy edge.
     - high
     - A shadow frozen while a transfer is open, with a request and an
       acknowledge, and a fresh transfer after a core reset.
     - Bench runs ``config``, ``core_reset`` and ``hk_reset``.
   * - 6
     - Taking ``code_tready`` through a flop first sends a word twice after
       ready goes 0 then 1, or loses one after 1 then 0.
     - medium
     - ``code_tready`` drives the output register's load enable and the FIFO
       read advance directly.
     - Bench runs ``stalls`` with single-cycle ready pulses.
   * - 7
     - A latency register counting stall cycles reads thousands when the
       output FIFO fills, and 6 for a decision queued behind two others.
     - medium
     - The latency counts only cycles in which the coder can take a
       decision, up to the cycle in which it takes the set's decision.
     - Every bench run reads ``SET_LATENCY`` and fails above 5.
   * - 8
     - In ``func`` the last flop of each chain drives ``scan_out`` with no
       budget, or with the 20 ns shift budget against a 12.5 ns clock.
     - medium
     - ``scan_in`` and ``scan_out`` carry a commented false path in
       ``func``.
     - Sign-off's ``constrained`` and ``exceptions`` checks in ``func``.
   * - 9
     - Utilization counted from plain flops (45.3%) and sign-off's figure
       after the scan swap with taps (47 to 48%) disagree.
     - medium
     - 46% is defined as standard cells after the scan swap, taps excluded,
       plus macros, over the core; the floorplan script sizes the die from
       it.
     - The floorplan check in CI, seen to fail on an outline 5% too small.
   * - 10
     - Two sets popped in one queue word: the second waits behind the
       first one's pixel decisions and misses the 5-cycle limit; a counter
       that stops at the decision queue's entrance misses the wait inside
       it.
     - high
     - Queue words are read ahead into head registers and entries are
       popped one at a time, only when the decision can reach the coder
       within the limit; the latency runs to the cycle in which the coder
       takes the decision.
     - Every bench run reads ``SET_LATENCY``; the set engine's unit bench
       times every set test from its pop to the coder's take, decision-queue
       waits included, and fails above 5.
   * - 11
     - Toggle handshakes reset in one domain alone either lose a transfer
       (after an even number of transfers) or hang the pixel port (a short
       core reset pulse missed by the slow clock).
     - high
     - Levels in place of toggles: a four-phase request and acknowledge, a
       dirty flag set by the register reset, and a ``want`` level held by
       the core until a configuration arrives.
     - Bench run ``reset_pulses``.
   * - 12
     - A configuration copied at the receiver's tile boundary changes the
       coder's settings in the middle of the previous tile, and one copied
       at the coder's boundary changes the transform's in the middle of the
       next.
     - medium
     - The configuration is taken when a tile's first beat is accepted and
       travels with its tile-buffer half to every unit.
     - Bench run ``config``.
