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
