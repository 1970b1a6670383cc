Run 23: the set engine's armed-front schedule
=============================================

Tiles that reach the 4,096-decision cap took 4,101 to 4,112 cycles in the
set engine's unit bench (run 12, plan ``even``), so the requirement that
every tile take at most 4,096 cycles held only on average. An instrumented
copy of the unit bench put every idle coder cycle of a capped tile in one of
two classes. At a tile's top plane the first walks waited for pyramid and
tile-buffer reads that could start only with the tile (153 of the 243 idle
cycles of plan ``even``). At later planes a split was reached before its
reads were back: the first ``Q8`` or ``Q16`` entry of a step was walked only
at its pop, a scan ran at most two quads ahead, and a ``Q2`` entry pushed
shortly before its pop went through the queue SRAM (90 cycles).

The schedule now has a front for each tile-buffer half (walker, scan, quad
unit with four slots, tile-buffer read path) and one back (queues, list,
decision queue). Once the next tile's half is handed over, its front reads
that tile's top plane while the current tile is coded, and the next tile's
first two decisions are written into the decision queue when the current
tile has queued its last. ``Q8`` and ``Q16`` walks start once every queue
ahead of them has asked for its entries, the next plane's quads are read
during refinement, and a ``Q2`` push can go straight into a read-ahead
slot. The schedule was reviewed before the RTL (findings 13 to 18 of the
review table). The specification's decision schedule and cycle tables were
rerun on the new RTL.

.. list-table:: Set engine unit bench
   :header-rows: 1

   * - Plan
     - Idle coder cycles inside tiles, before
     - After
     - Tiles at the cap, worst, after
   * - ``even``
     - 243
     - 0
     - 11 tiles, 4,096 cycles
   * - ``odd``
     - 243
     - 0
     - 11 tiles, 4,096
   * - ``stall``, three seeds
     - 10, 18, 15
     - 0
     - 9 tiles each, 4,096
   * - ``stop``
     - 73
     - 0
     - 2 tiles, 4,096 from the stop
   * - ``switch``, ``stops``, ``lead`` (new)
     -
     - 0
     - 12, 11 and 10 tiles, 4,096

The unit bench now fails a capped tile above 4,096 cycles, counted from the
end of the tile ahead (its last take or its stop) when the tile's half was
handed over at least 13 cycles before that end, and from its own first take
otherwise. On the RTL before the change the check failed in plan ``even`` (11
tiles, 4,101 to 4,112), in plan ``stop`` (4,108 and 4,101) and in every stall
plan. The largest set-test latency is 4 in every plan, before and after.

In the top-level bench the ``capped`` run sends one tile at the cap
(``coarse2``) ten times back to back. It printed ``FIGURE tile_cycles_max
4114`` on the RTL before the change, and 4,096 after, with every interval
4,096. The pace check of every run holds each tile to 4,097 cycles from the
header ahead; before the change it failed in five runs, by 7 to 18 cycles
(``sparse`` 4,104, ``pairs`` 4,106 after a budget stop, ``coarse2`` 4,114).
After the change the largest header interval was 4,097, for ``pairs``
after ``sparse``: the coder ends ``pairs`` exactly 4,096 cycles after the
tile ahead, and its header is written nine cycles after its last decision
instead of eight, because the packer's last part-word waits a cycle. The
check allows that one cycle.

Synthesis at the slow corner, with three threads, gives 25,209 cells (set engine 14,623, was
10,450) and 8,311 registers (was 7,030), no latches, and the same 15 clock
gates.

Not covered: a hand-over 13 to 21 cycles before the end of the tile ahead
while the current front holds the pyramid port can cost up to 8 cycles by
analysis (finding 15); no test reproduces it. A tile at the cap after a
budget stop takes 4,097 cycles from the stopped tile's last decision, since
the stop cycle takes none (finding 16).
