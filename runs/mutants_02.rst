Run 22: mutants after the set engine's rework
==============================================

After the set engine was reworked (a front for each tile-buffer half, a
two-entry tile list, Q8 and Q16 walks ahead, four quad slots), the sign-off's
mutant check still passed its bars, with five survivors: 28 and 29 of the
draw over all modules and 90, 94 and 102 of the draw in control logic. Each
was read against the RTL to decide whether it can change an output of the
block in any cycle, including when records leave.

Survivor 91 of the earlier draws (``!draining`` dropped from the set engine's
early start) no longer exists. The rework removed both ``draining`` and the
early start, and the draw holds no mutant in their place.

Survivors
---------

Mutant 28 sticks bit 0 of ``list_count`` at 0 in ``list_count == 2'd2``,
in the second term of ``list_next``. The mutated compare reads bit 1 alone,
so it differs from the design only when the count is 3. The count rises at
a launch and falls at a tile's end. A launch needs a count other than 2,
except at a stop of the only tile in the list, and that stop ends a tile in
the same cycle. A tile's end needs an entry at the head of the decision
queue, which only a launched tile can have. The count therefore stays
between 0 and 2, and the term never decides. An assertion next to
``list_next`` now states that the list never holds a third tile, and every
top-level run carries it. It was seen to fail once, on a scratch copy whose
count rose at a tile's end instead of falling::

   [90294000] %Error: set_engine.sv:130: Assertion failed in tb_sepiolite_enc.dut.u_set_engine: 'assert' failed.

This is an argument from the RTL, not a proof. The sign-off does not count
an assertion as a catch, so 28 is still listed as a survivor.

Mutant 29 inverts ``~credit_before_negative`` in the byte budget test. That
arm is used when the coder offers a decision other than a tile's first and
neither the loop nor the low stage holds a decision, so it is reached only
after two cycles inside a tile in which the coder took nothing. The credit
then already holds the renormalizations of decision ``i - 1``, and the
flag keeps the sign of the credit before them, as the specification's byte
budget rule needs (section Byte budget). The mutant would stop such a tile
early, or code past its budget near the end. It can therefore change a
record, but no run reaches the arm. The set engine leaves no idle cycle
inside a tile (section Decision schedule), and the coder stalls inside a
tile only when its event queue is full. A scratch probe in the arithmetic
coder, run on all twelve top-level runs, counted no stall with a tile's
later decision waiting, no use of the arm, and an outstanding run of at most
17 bits. The packer needs more than one cycle for an event only when the
event holds more than 32 bits or ends a record, so the queue fills only
behind a much longer run. Budget 0 does not reach the arm either, because
only an empty tile is taken at budget 0 and its single entry is the first.
No case that makes such a run was found, and 29 remains.

Mutants 90 and 102 change ``idle`` of half 0's quad unit, which tells the
armed front that nothing is left to read. Mutant 90 requires a tile-buffer
check to be active, so the front in half 0 almost never looks quiet and
waits for its 10 armed cycles. Mutant 102 requires a pyramid read in flight,
so the front is not quiet once its reads are done. Either makes a tile in
half 0 launch later whenever its front would be quiet before the 10 cycles.
This is seen when the tile meets an idle coder: the ``coarse2`` tile, built
after the tile ahead has ended, launches after 9 armed cycles. The
``caps`` run now sends ``coarse2`` late twice, once into each half, and
fails unless both headers leave equally long after their tiles were built.
Both mutants were applied by hand to half 0's instance in scratch copies.

Mutant 94 holds ``head_requested`` of ``Q16`` at 1, so the back takes every
``Q16`` head as walked ahead. A significant ``Q16`` entry whose walk was not
asked for ahead would be popped without waiting for the walker and without
starting its walk, which would code its subtree wrongly. The design pops
such an entry unasked only when the walker becomes free in the cycle in
which the step reaches it, because the pop then takes precedence over the
ahead check. A scratch probe counted 130 significant ``Q16`` pops in the
twelve runs, every one walked ahead, and no unasked ``Q8`` pop. The mutant
can change the records, but no case reaches it. A case would need a plane
whose ``Q8`` walks keep the walker busy until the ``Q16`` step starts, and
none was built, so 94 remains.

Capped run
----------

Every record of the ``capped`` run is the same tile with the same settings,
so the interval between two record ends is the tile's coding time with no
allowance. The run now fails on an interval above 4,096 cycles. No survivor
needed it, but a scratch copy in which a tile launched only into an empty
tile list gave an idle coder cycle at each switch. Its pace check, which
allows 4,097 cycles, passed, and the new check failed::

   capped: record 1 (coarse2, half 1, 49 words) ended 4097 cycles after record 0, its header 4097 after
   ERROR at 540443.8 ns: record 1 ended 4097 cycles after record 0, 1 over the limit of 4096

Results
-------

The late tiles of the ``caps`` run, in Verilator:

.. list-table::
   :header-rows: 1

   * - RTL
     - Header after built, one half (cycles)
     - Other half (cycles)
     - ``caps``
   * - design
     - 4,120
     - 4,120
     - pass
   * - mutant 90 in half 0
     - 4,121
     - 4,120
     - fail
   * - mutant 102 in half 0
     - 4,121
     - 4,120
     - fail

The sign-off with ``--only design,bench,coverage,mutants`` on commit
51d61af passed all four checks. Lines and branches were covered to 98.7% and
97.8% by the design's own bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
     - Answer
     - Before
     - Run 22
   * - 28
     - never decides
     - assertion on ``list_count``
     - survived
     - survived
   * - 29
     - changes records only after a stall inside a tile
     - none
     - survived
     - survived
   * - 90
     - a tile in half 0 launches later
     - ``caps``, late tile in each half
     - survived
     - caught (``caps``)
   * - 94
     - changes records only after an unasked ``Q16`` split
     - none
     - survived
     - survived
   * - 102
     - a tile in half 0 launches later
     - ``caps``, late tile in each half
     - survived
     - caught (``caps``)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (with the gating bench)
     - Run 22 (with the gating bench)
     - Run 22, own bench alone
   * - all modules
     - 28 of 30
     - 28 of 30
     - 86.7%
   * - control logic
     - 17 of 20
     - 19 of 20
     - 95.0%

All twelve top-level runs pass in Verilator, as do the set engine's unit
benches in the simulator and in Verilator, with the assertion in place. The probes and the
hand-applied mutants were scratch copies and are not kept. Survivors 29 and
94 have no test, and 28 rests on the argument above.

Run 25: survivors 29 and 94
---------------------------

The set engine does leave the coder idle inside a tile. During the walk of
an octave band, a split 4x4 set waits for the quad unit's reads with
nothing else to code, and the decision queue runs empty. A scratch probe in
the arithmetic coder saw the byte budget test take its ``2'b00`` arm 17
times in 40 tiles of a few coefficients, placed at random in the level 1
and level 2 bands, and never in the existing tiles of the ``workload``,
``capped``, ``stalls``, ``extremes`` and ``caps`` runs. The earlier search
looked only for stalls of the event queue, which still never fills (at
most 6 entries were counted inside a tile in those runs).

One such tile, ``bands`` (``tiles.bands(509)``, 1,129 decisions at budget 63
and lowest plane 0), was added to the generator and to the ``extremes`` run.
The coder is idle twice inside it, first after 434 decisions, during the
octave walk at plane 5. With mutant 29 the test passes only while the credit
is negative, so the tile is stopped there. The run's idle limit was raised
from 80,000 to 100,000 cycles to hold the extra tile::

   ERROR at 221218.8 ns: record of bands with budget 63 and lowest plane 0, word 0: fc2ce1b2, expected fc2ce469

Mutant 94 was applied by hand to a scratch copy, with ``head_requested[2]``
tied to 1. The ``workload`` run with six hand-made tiles ahead of its own
passed, with the same records and record end cycles as the design. A probe
in the set engine found no cycle in the ``Q16`` step with a significant head
that was not asked for while no block, quad or walk was active, in six of
the twelve runs and in 120 random tiles. The walker becomes ready at
least one cycle before the last token of its walk is taken, and in that
cycle the ``Q16`` head is checked and asked for. The probe saw this race 9
times in the seven runs, each with the walk still active, so the pop could
not take precedence. An unasked pop would need the head's slot to be filled
only after the step has reached it, behind the reads of the ``Q4`` and
``Q8`` queues, and no tile that does so was found. Mutant 94 remains a
survivor.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bands`` record, word 0
     - ``extremes``
   * - design
     - fc2ce469 (1,129 decisions)
     - pass
   * - mutant 29
     - fc2ce1b2 (434 decisions)
     - fail
   * - mutant 94 (sign-off)
     - as the design
     - pass

The sign-off with ``--only design,bench,coverage,mutants`` on commit
7b04d16 passed all four checks. Mutant 29 was caught by ``extremes``, and
the survivors are 28 and 94. The design's own bench caught 90.0% of the
draw over all modules and 95.0% of the control draw. Lines and branches were
covered to 98.7% and 97.8%. All twelve runs pass in Verilator in 5.6 s
together (``extremes`` 0.66 s). The probes and the hand-applied mutants were
scratch copies and are not kept.
