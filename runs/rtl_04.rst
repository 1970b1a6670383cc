Run 103: two tiles at the cap that took 4,097 cycles, their tests and mends
==========================================================================

Two kinds of tile at the cap took 4,097 cycles in the 2.2 RTL as mended in
run 97. No coded bit was wrong. Each got a test in the set engine's unit
bench first, committed with its failing run, then the mend. The figures
below are from the set engine's unit bench in Verilator (seed 1).

Both tiles are typed in the case generator as pixels: ``turn_quad`` (plane
counts from plane 8: 11, 35, 112, 779, 581, 696, 628, 629 and 625
decisions) and ``stop_lead`` (from plane 10: 11, 204, 231, 185, 185, 185,
878, 625, 625, 625 and 342).

A walk's quad behind the Q2 read-ahead
--------------------------------------

Plan ``turn_quad``: the tile four times back to back, handed over 64 to
1,000 cycles before the end of the tile ahead, no idle coder cycle allowed.
Failing run on the RTL before the mend::

    HANDOVER    1 turn_quad    p00    64     0       2     -1     1     0     1   4097
    HANDOVER    2 turn_quad    p00   200     0       2     -1     1     0     1   4097
    HANDOVER    3 turn_quad    p00  1000     0       2     -1     1     0     1   4097
    HANDOVER    4 turn_quad    p00    64     0       2     -1     1     0     1   4097
    SUMMARY 5 tiles, 5 bubbles inside tiles, 4 cycles between tiles, set-test latency 4, 10 errors
    CAPPED 5 tiles, worst 4097 cycles, 5 over 4096

A tile launched at a budget stop
--------------------------------

Plan ``stop_lead``: the tile after six budget stops (decisions 2,700 to
4,000 of noise, smooth0, checker, sparse, smooth3, scatter and coarse2) and
after a capped tile, no idle coder cycle allowed. Failing run on the RTL
before the mend: each of the tiles after a stop takes 4,097 cycles, the one
after a capped tile 4,096::

    TILE 3 stop_lead p00 half 1 stall 0 stop -1: 4096 decisions, 4097 cycles, 1 bubbles, span 4097, latency 4
    TILE 6 stop_lead p00 half 0 stall 0 stop -1: 4096 decisions, 4096 cycles, 0 bubbles, span 4096, latency 4
    TILE 10 stop_lead p00 half 0 stall 0 stop -1: 4096 decisions, 4097 cycles, 1 bubbles, span 4097, latency 4
    SUMMARY 21 tiles, 7 bubbles inside tiles, 20 cycles between tiles, set-test latency 4, 8 errors
    CAPPED 14 tiles, worst 4097 cycles, 7 over 4096

Mends
-----

A walk's quad now goes first. In the refinement step the back's tile-buffer
path grants a quad of the back's own plane before refinement reads, the
``Q2`` read-ahead and the front's reads for the next plane (the quad unit
gives each read's plane). The same order was looked for in the other steps:
in the ``Q2`` step the ``Q2`` reads are the decisions due next, and in the
other steps the quads already come first. Plan ``turn_quad``: 4,096 cycles a
tile, no idle coder cycle::

    SUMMARY 5 tiles, 0 bubbles inside tiles, 4 cycles between tiles, set-test latency 4, 0 errors
    CAPPED 5 tiles, worst 4096 cycles, 0 over 4096

A tile launched at a stop now has the lead of one launched at a normal end.
The coder tells, with the take of a decision, that it will stop the tile at
its next entry (``coder_stop_next``): the budget test of a decision reads the
credit after the decision two places ahead, and at that take every decision
ahead is in the credit, the low stage or the loop. With the stopped entry
queued, the next tile launches at once, a cycle ahead of the stop, and the
stop drops every entry up to the next tile's first. The launched tile's items
skip the packet register and reach the queue a cycle sooner, and its pops
wait for at most three entries ahead instead of four. Its supply then starts
two cycles ahead of the coder, as after a normal end. A tile launched at the
stop itself (the stopped entry not yet queued, or the front not ready a cycle
earlier) starts one cycle ahead. In ``stop_lead`` behind ``scatter`` stopped
at decision 3,000 the queue held 4 entries after the first take, where it
held 2 before the mend. Plan ``stop_lead``::

    LATENCY 20647 pops, 20639 taken, 8 dropped, largest 4, histogram 1:1 2:20 3:8827 4:11791
    SUMMARY 21 tiles, 0 bubbles inside tiles, 20 cycles between tiles, set-test latency 4, 0 errors
    CAPPED 14 tiles, worst 4096 cycles, 0 over 4096

Over the 18 plans (Verilator, seed 1), 49 launches came a cycle ahead of a
stop and one at the stop itself (plan ``handover_busy``), and a stop dropped
up to 12 entries of the stopped tile ahead of the next tile's first.

The coder bench checks that every stop of an entry other than a tile's first
was told with the take before it, and that a told stop comes at the next
entry: all 13 runs pass (34 to 120 stops told in each). With the credit of
the decision in the loop left out of the forecast, run ``ready=0 gaps=1
seed=2`` fails with 23 errors ("stop not told ahead"), so the check can fail.

A first version that sent every tile's items past the packet register (pops
held to three entries ahead) also passed both plans, but it removed the two
empty cycles of ``queue_gap`` coded into an idle coder: with mutant 28
(``credit_before_negative`` inverted) the locked bench's ``extremes`` run
passed. It was not kept. With the mend as committed, ``queue_gap`` keeps its
empty cycles: the same mutant fails ``extremes`` at the record of
``queue_gap`` with budget 63 and lowest plane 0 (word 0 ``fc20a051``, expected
``fc20a270``), and the sign-off's function checks (``--only
design,bench,coverage,mutants``) pass with 26 of 30 and 17 of 20 mutants
caught (run 104).

All 18 set engine plans pass in the simulator and in Verilator, the 13 coder
runs, and the 12 locked top-level bench runs. The set-test latency stays 4.
