Run 24: whole sign-off after the set engine's rework
====================================================

A clean clone of commit a301f58 (the armed-front schedule, the frozen
outline, the pixel port guide and the SRAM input limit) went through
``make signoff`` with an empty ``HOME``, without ``--record``, in 51
minutes. Every check that measures the design passed, the RTL comparison
stood open under its pending row, and the record check failed because the
design's figures had moved from those recorded for run 13:

::

    OPEN  rtl          5 of 6 items passed, 2219 s
            fail registers: 2364 of 7831 registers' next states differ from the RTL: ...
            note: 506 registers of the RTL have no partner: u_set_engine.u_dq.queue[159], ...
    PASS  drc          3 of 3 items passed, 2791 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       11 of 17 items passed, 0 s
            fail synth_cells: 25209, recorded as 21017 (within 420)
    SIGNOFF FAIL sepiolite_enc (not signed off): 27 passed; failed: record; open: rtl

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (89f1f8c)
     - Run 24 (a301f58)
   * - Cells after synthesis
     - 21,017
     - 25,209
   * - Worst setup slack at ss
     - +1.015 ns
     - +1.157 ns
   * - Worst hold slack at ff
     - +0.127 ns
     - +0.133 ns
   * - Power
     - 117.0 mW
     - 120.8 mW
   * - Cell area
     - 371,110 um2
     - 443,210 um2
   * - Wire length
     - 1.595 m
     - 1.849 m
   * - ``tile_cycles_max``
     -
     - 4,096

The RTL comparison's report had grown from 363 registers to 2,364 and 506
unpaired registers on each side, all in or behind unpacked arrays declared
with ascending ranges, which the reworked set engine holds many more of.
The pending row named only the five arrays of run 20, so it no longer
described what failed. That led to the descending declarations of run 20's
last section, after which the comparison passed on the synthesized netlist
and the pending row was removed. The mutant draw of this run left 28, 29,
90, 94 and 102 alive, as run 22 found before its tests.
