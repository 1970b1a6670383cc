Run 31: tiles at the cap from the slowest source that the burst condition allows
================================================================================

The interface specification promises 20 Mpixel/s to a source that
delivers each tile's 1,024 beats within ``W`` = 3,165 cycles of its first
beat, with ``W`` = 4,096 - ``T_post``. The set engine, however, needs 13
cycles (21 while the back's front holds the pyramid port) between a
hand-over and the launch of a tile at the cap, and ``W`` leaves no room for
them. The bench run ``paced`` was added to show the case before any RTL
change. Every tile is ``coarse2`` at the 4,096-decision cap, and each
tile's beats are spread evenly over ``W`` cycles from its first beat.

The run has two phases of 12 tiles. In phase 1 each first beat is offered
in the cycle after the previous tile's last beat. The receiver's ready is
registered, so it takes that beat and holds it until the tile can start,
which opens the source's window early. From the fourth tile on the beats
then follow at one a cycle from the start, and every tile is built 2,153
cycles before the header ahead. In phase 2 each first beat is offered two
cycles after the last beat ahead. The ready has fallen by then, so the
beat is taken only when the tile starts, at the release of the half two
tiles back, and the tile is built 11 or 24 cycles before the header ahead.

The run on commit d59082f (the RTL of release 1.0) in Verilator::

    paced: phase 1, 12 records, 4096 cycles a tile rounded up, the longest interval 4096
    paced: phase 2, record 14 ended 4109 cycles after record 13, 13 idle cycles
    paced: phase 2, record 14 built 11 cycles before the header ahead, its beats 1191 to 4355 cycles after the last beat ahead
    paced: phase 2, record 15 ended 4096 cycles after record 14, 0 idle cycles
    paced: phase 2, record 15 built 24 cycles before the header ahead, its beats 932 to 4096 cycles after the last beat ahead
    paced: phase 2, 12 records, 4102 cycles a tile rounded up, the longest interval 4109
    ERROR at 1336931.2 ns: phase 2: 4102 cycles a tile, 6 over the limit of 4096
    FIGURE tile_period_paced 4102

The simulator gave the same figures. Every other run passed in both.

.. list-table::
   :header-rows: 1

   * - Phase
     - First beat offered
     - Intervals between record ends
     - ``tile_period_paced``
   * - 1
     - in the cycle after the last beat ahead
     - 4,096 each
     - 4,096
   * - 2
     - two cycles after the last beat ahead
     - 4,096 and 4,109 in turn
     - 4,102

The reading of the failing case is therefore right for a source whose
first beat is not taken early (phase 2), and only the receiver's held
first beat saves phase 1. The pace check of every run did not catch phase
2, because its tiles were built less than 64 cycles before the header
ahead and so do not count as paced. The ``caps`` run's stimulus now
follows the ``capped`` run's ten tiles in one run, which keeps the bench at
twelve runs. Its log lines and figures are unchanged.

A third phase was added on commit 3ef4859, still with the RTL of release
1.0, after a review of the fix found that a source which pauses between
tiles can lose more (finding 23 of the review table). Its first beats come
2 and 931 cycles (4,096 - ``W``) after the last beat ahead, in turn. It
gave intervals of 4,096 and 4,109 in turn, 4,103 cycles a tile, and the
run's figure became 4,103. The run also checks now that phase 1 has a
first beat held early and phase 2 one that waited for ``pix_tready``, so
neither phase can drift off its case.

