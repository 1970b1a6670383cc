Sepiolite-ENC integration notes
===============================

Sepiolite-ENC is delivered as one hardened block, ``sepiolite_enc``, for the
imager's top level. This note gives what the top level must provide and what
it receives. The ports, registers and record format are in the interface
specification.

Views
-----

``make final`` writes the hand-off views into ``build/backend/`` from a clean
checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``6_final.gds``
   * - Routed design
     - ``6_final.def``, ``6_final.odb``
   * - Netlist
     - ``views/sepiolite_enc.v``
   * - Abstract
     - ``views/sepiolite_enc.lef``
   * - Timing
     - ``views/sepiolite_enc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Parasitics
     - ``views/*.spef``, one for each corner
   * - Constraints
     - ``views/func.sdc``, ``views/shift.sdc``

Each timing view is written in a session of its own, with only its corner
loaded. The views' SRAM timing rests on the macros' typical view and is an
estimate.

The SRAM views' tables end at an input slew of 0.04 ns, which no cell can
drive. The flow holds every SRAM input to 0.5 ns, the views' own default
limit. At the slow corner the routed block reaches at most 0.331 ns there,
and 0.300 ns on the address and mask pins (run 17), against 0.476 ns before
that limit was set (run 16). The macros' delays and checks at these pins are
therefore extrapolated to about eight times the tables' range.

Placement at the top level
--------------------------

The block is a 2:1 rectangle, wide east to west. The pixel port's pins are
on the west edge and the coded stream's on the east edge, both within the
central band; the register port, clocks, resets and test pins are in the gap
of the south macro row. Signals use met1 to met4 only. The supplies ``VDD``
and ``VSS`` are the block's met5 straps, which run east to west at the
chip's pitch of 27.2 um, 1.6 um wide, offset 13.6 um from the die's south
edge, so the chip's met5 grid lands on them when the block sits on that
grid. The static drop inside the block is held to the block's own share of
the 2% limit, and the top level's drop adds to it.

Clocks and resets
-----------------

``clk`` runs at 80 MHz and ``hk_clk`` at 25 MHz, asynchronous to each other.
Both resets are asserted asynchronously and released inside the block, each
synchronously to its own clock; either may be asserted alone. In scan shift
both clocks run at 20 MHz, ``test_mode`` and ``scan_en`` are 1 and both
resets must be held high.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``clk``
     - 8.1 ns
     - 8.1 ns
   * - ``code_*``
     - ``clk``
     - 5.6 ns
     - 5.6 ns
   * - ``reg_*``
     - ``hk_clk``
     - 16 ns
     - 16 ns
   * - every port in shift
     - both
     - 20 ns
     - 20 ns

Budgets count from the mean clock arrival at the block's registers.
``code_tready`` is the one input that drives logic before a flop, the output
register's load enable. In functional mode ``scan_in`` and ``scan_out`` are
not observed.

Source rate
-----------

To sustain 20 Mpixel/s the readout must deliver each tile's 1,024 beats
within 3,165 ``clk`` cycles of the tile's first beat. The interface
specification gives the derivation.

Scan
----

Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in ``clk`` and
``scan_in[8]`` to ``scan_out[8]`` in ``hk_clk``. The stitching step reports
each chain's length in the layout log.
