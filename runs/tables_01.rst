Run 38: the cycle tables on the set engine of release 1.1
=========================================================

The specification's four cycle tables (a run of significant pixels, a
descent from an 8x8 set to a pixel, the octave-set test and a tile switch)
were taken before the set engine's ``Q4`` read-ahead grew to 16 entries and
its armed front moved to pyramid port 0. Run 38 took them again on commit
f18d4df with the set engine's unit testbench, one plan a table::

    noise 0 63 0 -1                          run of significant pixels, descent
    smooth3 0 63 0 -1                        octave-set test
    checker 0 63 0 -1, checker 2 63 0 -1     tile switch

Each ran in Verilator with ``+trace`` and seed 1, and with a probe module
bound into the testbench that printed every column of the tables for each
cycle. The probe lived in the build folder only. Its log was compared with
that of the plain testbench and differed only in the probe's own lines.

Every listed cycle of the four tables was unchanged, in every column. All
three runs passed with no idle coder cycle inside a tile: ``noise`` and
``smooth3`` took 4,096 decisions in 4,096 cycles, and the two ``checker``
tiles 3,825 and 3,259 decisions with one cycle between them. No set test
took more than 4 cycles.

Two sentences of the specification were corrected from the traces. The
tile switch's armed front reads the pyramid on port 0 and the tile ahead on
port 1, where the text still said that each tile used its own half's
ports. The quad of node 2 in the descent waits 95 cycles for a slot after
its ask at cycle 269, where the text said about 90. The tables leave out
reads and asks of later walks in a few rows (quad 53's last tile-buffer
reads in the descent, for example), and the specification now says so.

What was not checked: the probe itself is not committed, so the comparison
can be repeated only by writing a probe again. The idle-cycle table and the
latency distribution were not part of this run.
