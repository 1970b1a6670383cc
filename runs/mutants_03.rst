Run 36: mutants of release 1.1
==============================

Run 35 drew the mutants of release 1.1's RTL. Besides 13 and 18, which
only keep an idle unit's clock running and are caught only by the clock
gating bench, five survived the design's own bench: 28 and 29 of the draw
over all modules, and 95, 103 and 107 of the draw in control logic. Each
was put into a copy of the RTL by hand and the twelve bench runs passed
with it, as the sign-off found. Each was then read against the RTL and the
specification.

Mutant 29 inverts ``credit_before_negative`` in the coder's budget test. The
term decides only when the coder takes a decision while no earlier
decision of the tile is still in its loop or low stage, which needs the
coder to stall for two cycles or more inside a tile. Back-pressure on the
coded stream cannot cause that, since a record's output slot is reserved
at its first entry; only the packer falling behind can. In release 1.0 a
tile that left the coder idle for a cycle caught it. The set engine no
longer idles, so the ``extremes`` run now sends the tile ``carry``, made
by the case generator with 300 range renormalizations outstanding at
once, after which every bin writes bits. The packer spends about ten
cycles on the long event, the coder stalls six, and the mutant stops the
tile at 1,960 decisions against the model's budget stop at 3,408::

    ERROR at 259018.8 ns: record of carry with budget 63 and lowest plane 0, word 0: fc1d07a8, expected fc1d0d50

The other four are not caught, and by the reasons below no stimulus at the
ports can reach them. These are arguments from the RTL, not proofs, and no
assertion backs them.

* 95 sticks the ``Q16`` head's ``head_asked_q`` at 1. The flag is read only
  when a ``Q16`` pop is significant, and the look-ahead checks an entry at
  the plane in which it will be popped, so a head found insignificant is
  popped insignificant, and the flag is loaded again at that pop.
* 103 inverts bit 1 of the ``Q16`` read-ahead's ``next_ptr + 1``. The
  pointer is then two slots off after an odd number of pops. ``Q16`` never
  holds more than two bands, since at most two of the three level-1 bands
  are pushed, and the wrong slot counts only if the second band is popped
  before the look-ahead has checked it. That happens only when it is
  significant and waits for the walker, and then ``Q16`` stays empty for
  the rest of the tile and the pointers are cleared.
* 107 sticks ``spare_count != 2'd2`` at 1 in the output stage. The credits
  always equal the reads in flight plus the spare entries and never exceed
  3, and while a spare entry is held a fresh read stays in flight, so an
  arrival with two spare entries would need four credits. The write that
  the mutant enables never happens.
* 28 sticks bit 0 of ``list_count`` at 0 in ``list_count == 2'd2``. It
  differs only at a count of 3, which a launch cannot reach (run 22 gives
  the reasoning), and the bench's assertion only restates that.

The sign-off's mutant check on the merged bench (``signoff run ... --only
design,bench,mutants``) caught 27 of 30 mutants over all modules and 17 of
20 in control logic with the design's own bench, 29 now by ``extremes``.
The release run repeats the check.
