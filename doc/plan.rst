Sepiolite-ENC specification
===========================

Sepiolite-ENC is the onboard image encoder of a hyperspectral imager SoC. It
takes 32x32 tiles of 12-bit pixels on a 16-bit AXI4-Stream, applies a
three-level reversible integer 9/7 wavelet transform, codes each tile by set
partitioning with an adaptive binary arithmetic coder, and sends the coded
words on a 32-bit AXI4-Stream. It is built on sky130 with the
sky130_fd_sc_hd cells and the kit's SRAM macros, and runs its core clock at
80 MHz, or at 100 MHz in its faster grade. It codes one tile every 4,096
core cycles, 20 Mpixel/s at 80 MHz and 25 Mpixel/s at 100 MHz.

The block is hardened as one flat level, ``sepiolite_enc``. The ports,
registers, reset behaviour and record format are given in the interface
specification. This document defines the coding
algorithm exactly, then the units, memories, clocking and floorplan. The
reference model in ``model/`` implements the algorithm as written here, and
the RTL is bit-exact to it.

Transform
---------

Level shift
~~~~~~~~~~~

A pixel ``p`` (bits 11:0 of ``pix_tdata``) becomes ``x = p - 2048``, in the
range -2048 to 2047. Pixels arrive in raster order, row ``y`` from 0 to 31,
column ``x`` from 0 to 31 within each row.

One-dimensional step
~~~~~~~~~~~~~~~~~~~~

The transform is the integer 9/7 lifting scheme of CCSDS 122.0-B, Image Data
Compression, section 3 (integer DWT). For a signal ``s[0..N-1]`` of even
length ``N``, with whole-sample symmetric extension ``s[-k] = s[k]`` and
``s[N-1+k] = s[N-1-k]``, the high-pass and low-pass outputs are

.. code-block:: text

   D[j] = s[2j+1] - ((9*(s[2j] + s[2j+2]) - (s[2j-2] + s[2j+4]) + 8) >> 4)
   C[j] = s[2j]   - ((2 - (D[j-1] + D[j])) >> 2)

for ``j`` from 0 to ``N/2-1``, where ``>>`` is an arithmetic shift (floor
division by a power of two) and ``D[-1] = D[0]``. The extension reproduces
the boundary equations of the CCSDS standard exactly. The outputs are stored
in place, ``C[j]`` at position ``j`` and ``D[j]`` at position ``N/2 + j``.

Two-dimensional levels
~~~~~~~~~~~~~~~~~~~~~~

Level 1 transforms every row of the 32x32 tile (``N`` = 32), then every
column. Level 2 does the same on the low-pass quadrant, rows 0 to 15 and
columns 0 to 15 (``N`` = 16), and level 3 on rows 0 to 7 and columns 0 to 7
(``N`` = 8). Within a level all rows are done before any column. The result
is the usual octave (Mallat) arrangement:

.. list-table::
   :header-rows: 1

   * - Band
     - Columns ``x``
     - Rows ``y``
     - Band level
   * - LL3
     - 0 to 3
     - 0 to 3
     - 0
   * - HL3, LH3, HH3
     - 4 to 7 / 0 to 3 / 4 to 7
     - 0 to 3 / 4 to 7 / 4 to 7
     - 1
   * - HL2, LH2, HH2
     - 8 to 15 / 0 to 7 / 8 to 15
     - 0 to 7 / 8 to 15 / 8 to 15
     - 2
   * - HL1, LH1, HH1
     - 16 to 31 / 0 to 15 / 16 to 31
     - 0 to 15 / 16 to 31 / 16 to 31
     - 3

The band level of a coefficient ``(x, y)`` is 3 if ``x >= 16`` or
``y >= 16``, else 2 if ``x >= 8`` or ``y >= 8``, else 1 if ``x >= 4`` or
``y >= 4``, else 0.

Coefficient range
~~~~~~~~~~~~~~~~~

Every coefficient is stored as 16-bit sign-magnitude: bit 15 is the sign
(1 for negative) and bits 14:0 the magnitude. The bound below shows that 15
magnitude bits hold every coefficient, and every intermediate value of the
transform, with rounding included.

Each lifting step is an integer affine map of its inputs plus a rounding
error, and the floor in ``D`` and ``C`` differs from the exact product by less
than one. Carrying the absolute sums of the step coefficients and a rounding
term through the three levels gives, for every position, a bound of the form
``A * 2048 + R`` (``model/bound.py`` computes it for every coefficient and
every stored intermediate value). The largest bound after each pass is:

.. list-table::
   :header-rows: 1

   * - Pass
     - Largest bound
     - At ``(x, y)``
   * - level 1 rows
     - 4,609.0
     - (31, 31)
   * - level 1 columns
     - 10,371.3
     - (31, 31)
   * - level 2 rows
     - 8,435.6
     - (12, 13)
   * - level 2 columns
     - 15,427.1
     - (12, 12)
   * - level 3 rows
     - 9,167.8
     - (5, 4)
   * - level 3 columns
     - 16,542.6
     - (5, 5)

The largest is in HH3, with ``A = 8.0119`` and ``R = 134.1``, well below the
32,767 that 15 bits hold. The input that comes nearest sets each pixel to 0
or 4095 by the sign of its weight in the equivalent linear map (0 where the
weight is 0). It gives 16,405 at (5, 5), and the model writes it to the test
cases as the ``peak`` tile, which the testbench drives.

Pyramid
-------

For a magnitude ``m``, ``idx(m)`` is its bit length: 0 for ``m`` = 0, else
``floor(log2(m)) + 1``, from 1 to 15. For a set of coefficients, ``idx`` is
that of the largest magnitude in it. A set is *significant at bit-plane
n* when ``idx > n``.

The quadtree nodes are the aligned square blocks of side 2, 4, 8 and 16 of
the 32x32 coefficient array. Every band of the table above is exactly one
such node (LL3 and the level-3 bands of side 4, level-2 bands of side 8,
level-1 bands of side 16), so every set that the coder tests is a node. The
pyramid holds ``idx`` of every node. The 2x2 level lives in the pyramid SRAM
and the 4x4, 8x8 and 16x16 levels in flops of the set engine. The *octave
sets* are

* ``I3``: every band but LL3,
* ``I2``: every band of levels 2 and 1,
* ``I1``: the three level-1 bands,

and their ``idx`` values are the maxima of the nodes that they hold.

Set partitioning
----------------

Lists
~~~~~

The coder of one tile keeps:

* ``Q2``: the queue of 2x2 blocks. An entry is either a 2x2 *set* that has
  not been split, with its ``idx``, or a *pixel group*: a 2x2 block that has
  been split, with a mask of its pixels that are not yet significant and the
  ``idx`` and sign of each of its four pixels.
* ``Q4``, ``Q8`` and ``Q16``: the queues of insignificant sets of side 4, 8
  and 16, each entry holding the set's position and ``idx``.
* ``k``: the level of the current octave set, 3, 2, 1, or 0 once no octave
  set remains.
* ``LSP``: the list of significant pixels, by position, in the order in
  which they became significant.

Every queue is first in, first out. A *push* appends at the tail and a *pop*
takes from the head.

Tile start
~~~~~~~~~~

All queues and the LSP start empty. LL3 (the 4x4 node at the origin) is
pushed to ``Q4`` and ``k`` is set to 3. The top plane is
``n_top = idx(tile) - 1``. The planes ``n = n_top`` down to
``n = min_plane`` are coded in turn, where ``min_plane`` is the tile's
configured lowest plane. If ``n_top < min_plane`` the tile has no decisions.
Magnitudes have at most 15 bits, so ``n_top`` is at most 14 and a lowest
plane of 15 always gives a tile with no decisions.

Decisions and contexts
~~~~~~~~~~~~~~~~~~~~~~

Every step below emits *decisions*. A decision is one binary value (a
*bin*) with a context number from the table. Band level is that of the
pixel, or of the top-left pixel of the block.

.. list-table::
   :header-rows: 1

   * - Context
     - Decision
     - Bin
   * - 0 to 3
     - pixel significance, first test after its block was split, by band
       level 0 to 3
     - 1 if significant
   * - 4 to 7
     - pixel significance, later tests from a pixel group, by band level
     - 1 if significant
   * - 8
     - sign of a pixel that has just become significant
     - 1 if negative
   * - 9
     - refinement of a pixel that became significant in the plane before
     - bit ``n`` of the magnitude
   * - 10
     - refinement of a pixel that became significant earlier
     - bit ``n`` of the magnitude
   * - 11, 12, 13, 14
     - significance of a set of side 2, 4, 8, 16
     - 1 if significant
   * - 15
     - significance of the octave set ``I`` at level ``k``
     - 1 if significant

Procedures
~~~~~~~~~~

*Code pixel* ``p`` with context ``c``: emit ``sig(p)`` with context ``c``.
If significant, emit its sign with context 8 and append ``p`` to the LSP.

*Code block* ``B`` (a 2x2 set just found significant): code its four pixels
in the order top-left, top-right, bottom-left, bottom-right with contexts 0
to 3 by band level. If any pixel stays insignificant, push ``B`` to ``Q2`` as
a pixel group whose mask holds those pixels.

*Code set* ``S`` (a set of side 4, 8 or 16 just found significant): for each
quadrant ``C`` of ``S`` in the order top-left, top-right, bottom-left,
bottom-right, emit ``sig(C)`` with the context of its side (11 to 13). If
``C`` is significant, code it at once (code block for side 2, code set
otherwise), before the next quadrant. If not, push it to the queue of its
side; a 2x2 set goes to ``Q2`` as a set with its ``idx``.

Processing is depth first: all the decisions of a quadrant and of its own
quadrants come before the next quadrant's.

Plane ``n``
~~~~~~~~~~~

1. Sorting of ``Q2``. Let ``N2`` be the number of entries in ``Q2``. Pop
   ``N2`` entries, one at a time:

   * a 2x2 set: emit ``sig`` with context 11; if significant, code block,
     else push it back as it was;
   * a pixel group: for each pixel still in the mask, in the order top-left,
     top-right, bottom-left, bottom-right, code pixel with contexts 4 to 7 by
     band level, and clear its mask bit if it became significant; push the
     group back if its mask is not empty.

2. Sorting of ``Q4``, then ``Q8``, then ``Q16``. For each queue, let ``N``
   be its number of entries at the start of its step. Pop ``N`` entries one
   at a time, and emit ``sig`` with the context of the side. If significant,
   code set; else push the entry back.

3. Octave sets. While ``k > 0``: emit ``sig(I_k)`` with context 15. If it is
   insignificant, stop this step. Otherwise, for each of the bands HL, LH
   and HH of level ``k`` (band level ``4 - k``) in that order, emit its
   ``sig`` with the context of its side; code set if significant, else push
   it to the queue of its side. Then decrease ``k`` and repeat.

4. Refinement. Let ``R`` be the LSP's length at the start of plane ``n``
   (before step 1). For each of the first ``R`` LSP entries, in order, emit
   bit ``n`` of its magnitude, with context 9 if it was appended during
   plane ``n + 1`` and 10 otherwise.

Pushes made during a step land behind the entries that the step still has to
pop, so an entry is tested at most once in each plane.

Tile end
~~~~~~~~

A tile ends after the refinement of plane ``min_plane``, or at its 4,096th
decision, or when the arithmetic coder stops it at its byte budget, whichever
comes first. Decisions that the set engine has prepared beyond the end are
dropped.

Queue and list bounds
~~~~~~~~~~~~~~~~~~~~~

At any time each 2x2 block of the tile is covered by at most one live queue
entry: an entry of ``Q2`` is one block, and an entry of ``Q4``, ``Q8`` or
``Q16`` covers 4, 16 or 64 blocks that have no entry of their own. A popped
entry is pushed back only after it was popped. So ``Q2`` never holds more
than 256 entries, ``Q4`` 64, ``Q8`` 16 and ``Q16`` 3 (the level-1 bands), and
the LSP never more than 1,024. The model asserts these bounds after every
push on every tile.

.. list-table:: Packing
   :header-rows: 1

   * - List
     - Entry bits
     - Entries a word
     - Words
     - Place
   * - ``Q2``
     - 32
     - 1
     - 256
     - SQ0
   * - ``Q4``
     - 10
     - 1
     - 64
     - SQ1 words 0 to 63
   * - ``Q8``
     - 8
     - 1
     - 16
     - SQ1 words 64 to 79
   * - ``Q16``
     - 6
     - 1
     - 4
     - SQ1 words 80 to 83
   * - LSP
     - 10
     - 2
     - 512
     - SL0 then SL1

Each queue is a circular buffer over its words, with a head and a count.
The address map gives the bits of each entry.

Arithmetic coder
----------------

The coder is a binary arithmetic coder with a 9-bit range, in the manner of
the one in ITU-T H.264, section 9.3.4.2, with its own tables. Each of the 16
contexts has a state ``s`` (0 to 31) and a most probable bin ``mps``. The
tables are generated by ``model/tables.py`` from the following rule, and the
generated ``rtl/coder_tables_pkg.sv`` and ``model/coder_tables.py`` are
committed with it.

* The probability of the less probable bin in state ``s`` is
  ``p(s) = 0.5 * a^s`` with ``a = (0.02 / 0.5)^(1/31)``.
* ``TAB[s][q] = max(6, round(p(s) * (288 + 64 * q)))`` for ``q`` from 0 to 3,
  with halves rounded up.
* After the more probable bin the state becomes ``min(s + 1, 31)``.
* After the less probable bin it becomes the state whose ``p`` is nearest to
  ``a * p(s) + (1 - a)``, by absolute difference, the lower state on a tie;
  in state 0 ``mps`` is inverted as well.

At a tile's start every context is ``s = 0``, ``mps = 0``, and the coder has
``low = 0``, ``range = 510``, ``first = 1`` and ``outstanding = 0``.

.. code-block:: text

   encode(bin, ctx):
     q = (range >> 6) & 3
     r = TAB[s][q]
     range = range - r
     if bin != mps:
       low = low + range
       range = r
       if s == 0: mps = 1 - mps
       s = LPS_NEXT[s]
     else:
       s = MPS_NEXT[s]
     renorm()

   renorm():
     while range < 256:
       if low < 256:    put(0)
       elif low >= 512: low = low - 512; put(1)
       else:            low = low - 256; outstanding = outstanding + 1
       range = 2 * range
       low = 2 * low

   put(b):
     if first: first = 0
     else: write b
     write (1 - b), outstanding times; outstanding = 0

   flush():
     range = 2
     renorm()
     put((low >> 9) & 1)
     write ((low >> 7) & 3) | 1 as two bits, high bit first

Every iteration of ``renorm`` produces exactly one written bit, except the
first of the tile. With ``S`` iterations over a tile's decisions, the coded
tile therefore has ``S + 9`` bits after its flush. ``TAB`` is at least 6, so
a decision makes at most 6 iterations.

Byte budget
~~~~~~~~~~~

The tile's record may hold ``budget + 1`` words: a header and at most
``budget`` payload words, ``P = 32 * budget`` bits. Let ``S(j)`` be the
number of ``renorm`` iterations after the tile's first ``j`` decisions, with
``S(j) = 0`` for ``j <= 0``. Decision ``i`` (counted from 1) is coded only
if ``S(i - 2) + 21 <= P``; otherwise the tile ends with ``i - 1`` decisions
and is flushed. A decision makes at most 6 iterations, so
``S(i - 1) + 15 <= P`` and the coded bits never exceed ``P``. With a
budget of 0 no decision is coded, and the 9 bits of the flush still take one
payload word. The test looks
two decisions back so that the coder can make it, from a register, in the
cycle in which it takes decision ``i``.

Record
~~~~~~

The written bits are packed into bytes, first bit in the most significant
bit, and the bytes into words, first byte in bits 31:24. The last word is
padded with zeros. The header word and the record layout are given in the
interface specification.

Microarchitecture
-----------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Pixel receiver
     - ``pix_rx``
     - AXI4-Stream slave with a skid buffer, tile framing, level shift, per-tile configuration
   * - Row lifting
     - ``row_lift``
     - one row datapath; level 1 from the stream at one pixel a cycle, levels 2 and 3 from the tile buffer
   * - Column lanes
     - ``col_lift`` x ``LANES``
     - one column each, one sample a cycle
   * - Transform control
     - ``xform_ctrl``
     - level and pass sequencing, tile-buffer addresses, ping-pong ownership
   * - Pyramid builder
     - ``pyr_build``
     - ``idx`` of every node; 2x2 level to the pyramid SRAM, the rest to the set engine
   * - Set engine
     - ``set_engine``
     - sorting and refinement, queues and list, upper pyramid levels, decision queue, set-test latency
   * - Arithmetic coder
     - ``arith_coder``
     - context states, range loop, low register, outstanding bits, budget
   * - Packer
     - ``code_pack``
     - bits to words, header, record into the output FIFO
   * - Output stage
     - ``out_fifo``
     - output FIFO control and AXI4-Stream master with output and skid registers
   * - Register file
     - ``reg_file``
     - register port, configuration and status crossings
   * - Wrappers
     - ``sram_256x32``, ``sram_1024x8``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - macros, clock gates, synchronizers

Size
~~~~

Synthesis at the slow corner gives these counts, with four column lanes
(``make synth`` on commit 1aedf5a):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Set engine
     - 17,303
   * - Transform control with row unit, four lanes and pyramid builder
     - 5,915
   * - Packer
     - 2,060
   * - Arithmetic coder
     - 1,437
   * - Register file
     - 452
   * - Output stage
     - 446
   * - Pixel receiver
     - 399
   * - Wrappers, resets and top level
     - 797
   * - Total
     - 28,809

A column lane is about 860 cells, so four lanes come nearest the planned
36,000, and ``LANES`` is 4. The set engine holds a front (walker, scan, quad
unit and tile-buffer path, about 1,700 cells) for each half, and its decision
queue (3,291 cells) can drop any number of entries at a stop. The design is
still about 7,000 cells short of the plan. The plan's split assumed 2,000
cells a lane, 5,000 for the coder and 2,500 each for the register file and
the transform control; the logic that the function needs is smaller, and it
is neither padded nor cut.

Tile flow
~~~~~~~~~

The tile buffer has two halves. Half 0 is TB0 and TB1 and half 1 is TB2 and
TB3. The transform fills one half while the set engine and coder work on the
other. A half belongs to the transform side from its tile's first pixel until
its pyramid is built, and then to the coding side until the tile's last
decision. The pixel receiver starts a tile only into a free half, and takes
the tile's configuration (budget and lowest plane) when it accepts the
tile's first pixel; the configuration travels with the half, so every unit
uses the settings of the tile that it works on.

Level 1's row pass follows the pixel stream at one pixel a cycle. The
column passes use ``L`` = ``LANES`` lanes. Intermediate values stay in two's
complement, and only final values are written in sign-magnitude. A
high-pass value is written five cycles after its low-pass partner, so an
in-place write never overtakes a read.

The pyramid builder then reads the finished half once, two 2x2 blocks a
cycle, in 128 cycles. It takes the blocks as Morton pairs, from the last pair
down. The two blocks of a pair lie in the same two words of each macro of the
half, and the top row of a block lies in the bank given by its ``bx0``. The
even block of the pair is therefore read through port 0 of both macros and
the odd block through port 1, in the same cycle. Port 0 carries the
transform's writes, so the scan waits until the level-3 column pass has
drained. That pass makes its last write select (HH3, word 57 of both macros)
17 cycles after its last read select, and the scan makes its first read
select (words 247 and 255 on port 0) in the next cycle. Since the scan starts
after the half's last write, the order of the pairs is free.

The builder writes one pyramid byte a cycle and completes a 4x4 node every
second cycle. An 8x8 node goes to the set engine in the free cycle after the
4x4 node that completes it. A 16x16 node completes with an 8x8 node and goes
in the next free cycle, two cycles after that 8x8 node, or in the cycle right
after it when the scan's last 4x4 node has gone. The set engine thus takes at
most one upper node a cycle, and every node of a half is written before its
``half_coder`` rises. The builder may scan one half while the next tile
streams into the other, so port 0 of both halves can be busy in one cycle,
one reading and one writing.

After a tile's last beat the transform and pyramid take

.. code-block:: text

   T_post = 32 * ceil(32 / L) + 16 * ceil(16 / L) + 8 * ceil(8 / L) + 483

cycles, from the cycle in which the last beat is accepted to the first cycle
in which ``half_coder`` of the tile's half is high. The terms are:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
   * - 4
     - from the last beat to the first column read
   * - ``32 * ceil(32 / L) + 16 * ceil(16 / L) + 8 * ceil(8 / L)``
     - column reads of the three levels
   * - 256
     - level-2 row reads
   * - 64
     - level-3 row reads
   * - 6
     - gap before the level-3 columns that keeps a read and a write of one
       word apart
   * - 17
     - from the level-3 columns' last read select to their last write
       select, which the scan's first read select follows at once
   * - 128
     - pyramid scan
   * - 8
     - from the scan's last read select to ``half_coder``

.. list-table::
   :header-rows: 1

   * - ``L``
     - ``T_post``
   * - 4 (as built)
     - 819
   * - 3
     - 955
   * - 2
     - 1,155

The interface specification's burst condition gives a source
``W = 4,096 - T_post - M`` cycles for a tile's 1,024 beats, with a margin
``M`` of 112 cycles. With every tile at the decision cap and the slowest
source that waits for the release of a half, the tile two places behind a
tile streams into the half that this tile releases. Its first beat is
transferred ``r`` cycles after the release, its last beat ``W`` cycles after
its first, and its half is handed over
``T_post`` cycles later, so ``M - r`` cycles before the tile ahead of it
ends. ``M`` is the sum of:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Part
   * - 3
     - ``r``, from a half's release (the coder's last take of the tile in
       it, or its stop) to the first cycle in which the next tile's first
       beat can be transferred: ``tile_release`` follows the release, the
       half is free in the cycle after, and the receiver's registered
       ``pix_tready`` is high in the next
   * - 21
     - the most that the set engine needs between a hand-over and the
       launch of a tile at the cap (Decision schedule)
   * - 88
     - spare

Unit interfaces
~~~~~~~~~~~~~~~

The pixel receiver hands pixels to the transform control one at a time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``half_free``
     - the transform is idle and a tile-buffer half is free, so a tile may start
   * - ``px_valid``, ``px_data``
     - one level-shifted pixel (signed, 12 bits) this cycle
   * - ``px_first``
     - beat 0 of a tile; ``px_budget``, ``px_min_plane`` and ``px_seq`` are valid with it
   * - ``px_last``
     - beat 1,023 of an accepted tile
   * - ``px_abort``
     - the tile in progress is discarded; never together with ``px_valid``

The receiver starts a tile only while ``half_free`` is high. ``px_seq`` is
the number of tiles accepted before this one, modulo 32.

The transform control hands finished halves to the set engine.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``half_coder[h]``
     - half ``h`` belongs to the coding side: from the end of its pyramid
       build until the cycle after ``tile_release[h]``
   * - ``half_budget``, ``half_min_plane``, ``half_seq``
     - the settings of the tile in each half (``6h``, ``4h`` and ``5h`` bits
       up), valid while ``half_coder[h]`` is high
   * - ``up_we``, ``up_half``, ``up_node``, ``up_idx``
     - one upper pyramid node written into the set engine's flops; every node
       of a half is written before its ``half_coder`` rises
   * - ``tile_release[h]``
     - one-cycle pulse from the set engine when it is done with half ``h``

Accepted tiles fill the halves alternately, starting with half 0 after a
reset, and the set engine codes them in the same order. ``half_coder`` also
selects the owner of port 1 of each tile-buffer macro.

The set engine gives the arithmetic coder the head of its decision queue.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``dq_valid``
     - the head holds an entry
   * - ``dq_bin``, ``dq_ctx``
     - the decision's bin and context number
   * - ``dq_first``
     - the tile's first entry; ``dq_budget``, ``dq_min_plane``, ``dq_top`` and
       ``dq_seq`` are valid with it
   * - ``dq_last``
     - the tile's last entry (its last plane is done, or this is its 4,096th decision)
   * - ``dq_none``
     - with ``dq_first`` and ``dq_last``: a tile with no decisions
   * - ``dq_take``
     - the coder takes the head this cycle
   * - ``coder_stall``
     - the coder cannot take an entry this cycle because the output side is full
   * - ``coder_stop``
     - one-cycle pulse: the coder ends the tile at its budget instead of
       taking the head; the set engine drops the head and every later entry
       of that tile, and from the next cycle the head is empty or the next
       tile's first entry
   * - ``coder_stop_next``
     - one-cycle pulse with ``dq_take`` of an entry that is neither the
       tile's first nor its last: the coder will stop the tile at its next
       entry. The budget test of a decision reads the credit after the
       decision two places ahead of it, and as a decision is taken every
       decision ahead of it is in the credit, the low stage or the loop

The set engine releases a half once the coder has taken the tile's last
entry, or at ``coder_stop``. ``stat_set_latency`` holds the largest set-test
latency since the core's reset.

Decision schedule
~~~~~~~~~~~~~~~~~

The set engine emits decisions into a decision queue, and the coder takes
the queue's head, one decision a cycle. A *set test* is the ``sig`` decision
of an entry popped from ``Q2``, ``Q4``, ``Q8`` or ``Q16``; its latency is the
number of cycles from the pop to the cycle in which the coder takes it, not
counting cycles in which the coder cannot take a decision because the output
FIFO is full. The limit is 5 cycles. Every entry carries what decides its own
outcome (a set's ``idx``, a pixel group's pixels), so the outcome is known one
cycle after the entry is popped.

Queue words are read ahead into head registers, and a pop takes one entry
from them. The set engine pops only when the decision queue will hold at most
four decisions ahead of the entry's own (three in a tile launched at a stop,
whose entries reach the queue a cycle sooner), so a set test is taken at most
four cycles after its pop. The children of a significant set are not set tests, so
they may be prepared ahead.

The engine has a back and two fronts. The back holds ``Q2``, ``Q4``, ``Q8``,
``Q16`` and the LSP, the plane and step control, the item selection and the
decision queue, and codes one tile at a time. A front holds a walker, a scan
and a quad unit, and reads one half's tile buffer through that half's read
port. There is a front for each half. The back codes its tile with the front
of that tile's half, while the other front reads ahead for the next tile.

Within a tile the reads run ahead of the pops as follows.

* The ``Q2`` read-ahead reads SQ0 into eight slots, and the tile buffer for
  every set that may split in this plane or the next. A push that finds
  nothing left to read in SQ0 also goes straight into the next slot, so an
  entry can be popped two cycles after its push.
* SQ1 words are read ahead into slots, 16 for ``Q4``, 8 for ``Q8`` and 4
  for ``Q16``. The head of each queue is a register of its own. It is loaded
  in the pop cycle from the slot after it, or from SQ1's read flop when that
  slot is being filled, so the pop's compare starts at a flop. A look-ahead
  pointer, also a register, walks the slots in order.
* The quad of every ``Q4`` entry that will split is asked for from the ``Q2``
  step on, up to 16 entries past the head. In a run of ``Q4`` pops, one a
  cycle, a quad is asked for 11 cycles before its pop, and a quad takes 6
  cycles from its request to a first child that splits. The walks of ``Q8``
  entries that will split start once every
  ``Q4`` entry of the plane has been asked for, those of ``Q16`` entries once
  every ``Q8`` entry has, and the octave walks once all three have, so the
  requests keep the order of the decisions. A walk's scan asks for the quads
  of the 4x4 sets that the walk will split.
* Once a plane has asked for all its quads and walks and the walker and
  scan are idle, the back's front turns to the next plane, and the
  look-ahead runs on over each queue's whole count. It asks for the next
  plane's ``Q4`` quads at once, its ``Q8`` and ``Q16`` walks once this plane
  can push nothing more to a queue ahead of theirs (``Q16`` after the
  ``Q8`` step), and its octave walks during the refinement.
* A quad request carries its plane. The quad unit reads the two pyramid bytes
  of the 4x4 set and then the tile-buffer words of every 2x2 child that
  splits, and holds four quads in request order.
* The back's tile-buffer path serves, in the refinement step, a quad of the
  back's own plane first, since a walk that still runs queues its children
  ahead of the refinement bins; then refinement reads of this plane, the
  ``Q2`` read-ahead, the front's reads for the next plane, and early
  refinement reads. In the ``Q2`` step the ``Q2`` reads come first, and in
  the other steps the quads.
* Refinement reads the LSP and the tile buffer for up to 16 bins ahead. The
  pass over the next plane's list starts as soon as this plane's reads are
  all issued, and it follows the list as entries are appended. Until the
  plane is sorted the tile buffer serves these reads after the ``Q2``
  read-ahead and the quads.

The next tile's front is *armed* once its half is handed over, which means
that ``half_coder`` is high, the half has not been released since, and none
of its entries is left in the decision queue. The tile's settings are
latched. In the first armed cycle the front asks for LL3's quad if LL3 is
significant at the top plane, and from the next cycle it walks the octave
levels that are significant there, 3 first. An armed front writes no list.

The armed front reads the pyramid on port 0 and the back's front on port 1,
so neither waits for the other. A read keeps the port of its issue cycle, so
at a launch the reads in flight end on port 0 and later ones use port 1.
Port 0 also takes the pyramid builder's writes, which come only while the
builder scans a half that the transform owns. While the back's half belongs
to the coding side, the builder has no half to scan. A front is also armed
while the back's half is the transform's, at the first tile and whenever the
coder has ended the tile ahead before the hand-over. The back is then idle,
so the tile launches as soon as its front is ready, and the unit testbench
fails a port-0 read made more than 64 cycles after that half's hand-over.
The builder cannot write to the other half sooner than 888 cycles after that
hand-over: the next tile's 1,024 beats come first, and its scan's first write
follows its last beat by more than ``T_post`` - 136 cycles. A half released
during an arming is not written for at least 1,024 cycles either.

The first two decisions of a tile follow from its upper nodes and LL3's first
pyramid byte. They are LL3's test and, if LL3 is significant, the test of its
first child, else the test of ``I`` at level 3, which is then significant. A
*launch* writes both straight into the decision queue and loads the back with
the state that follows them, which is LL3's quad with its first child taken,
or LL3 pushed back to ``Q4`` with the level-3 walk in progress. The launch is
LL3's pop. A tile with no decisions launches its single entry.

The next tile launches when its front is ready and either the back's tile has
queued its last decision, the packet register is empty and the queue will
hold at most two entries, or the coder tells with ``coder_stop_next`` that it
stops the back's tile at the next entry and that entry is queued, or the
coder stops the back's tile in this cycle. A front is ready when it has read
all that it can ahead, or when it has been armed for 10 cycles and holds its
first child or its first band token.

A tile that launches at a normal end starts with up to two entries of the
tile ahead in front of its own, so its supply starts two cycles ahead of the
coder. A tile that launches at a stop, or a cycle ahead of one, has none in
front of its own that the coder takes. Its items skip the packet register and
enter the queue at the end of the cycle that makes them, a cycle sooner, and
its pops wait until at most three entries are ahead of them instead of four,
which keeps the set-test latency. With the launch a cycle ahead of the stop,
its supply starts as far ahead of the coder as after a normal end. A tile
that launches at the stop itself, because the entry that the coder stops was
not yet queued or the front was not ready a cycle earlier, starts one cycle
ahead.

.. list-table:: Tile switch cases
   :header-rows: 1

   * - Case
     - Set engine
   * - Last decision queued, next tile ready
     - The next tile launches when at most two entries of the tile are left,
       so its first decision follows the tile's last one at once.
   * - ``coder_stop_next`` with the stopped entry queued, next tile ready
     - The next tile launches behind the back's tile's entries, and the
       lists, their read tags and the back's front are cleared. Its push
       replaces the back's tile's pushes, pops and appends of that cycle, and
       the packet of the back's tile is not written.
   * - ``coder_stop`` of the back's tile
     - The tile's entries are dropped, and the lists, their read tags and
       its front are cleared. A ready next tile launches in the same cycle,
       and its push replaces the stopped tile's pushes, pops and appends of
       that cycle.
   * - ``coder_stop`` while the next tile's entries follow
     - Entries are dropped up to the next tile's first entry. The next tile
       goes on.
   * - Next tile not ready
     - The back waits, and the tile launches into an empty queue.

A list of the tiles that have entries in the decision queue, oldest first,
gives ``dq_budget``, ``dq_min_plane``, ``dq_top``, ``dq_seq`` and the half
that ``tile_release`` frees when the oldest ends. With two halves it never
holds more than two tiles.

A tile that reaches the decision cap therefore takes 4,096 cycles, counted
from the end of the tile ahead (its last take, or the cycle in which the coder
stops it), when its half was handed over at least 13 cycles before that end.
A tile whose half comes later is armed first and then has no idle cycle from
its own first take. The stop cycle itself has no take, and the set engine
cannot remove it, because the coder decides the stop in place of a take. The
armed front is never refused the pyramid, so the reads of the tile ahead
neither delay its arming nor are delayed by it, at any time during the
arming.

Each SRAM gives its read data after the falling edge. The wrapper captures
it in a flop beside the macro at the next rising edge, and every select and
compare starts from that flop in the following cycle.

Cycle tables
^^^^^^^^^^^^

The tables below come from the set engine's unit testbench, which
preloads the tile buffer and the pyramid with a test case and plays a coder
that takes the head of the decision queue in every cycle in which it is
valid. Each comes from a run of the named case alone, or of two cases for the
tile switch, and cycle 0 is the cycle in which the set engine launches the
tile. Decisions are written as context/bin, so 11/1 is a significant 2x2 set.
Blocks are numbered as in the ``Q2`` entry, their pixels by quadrant, and
nodes as in the address map. A read is listed in the cycle in which its
select reaches the macro and again, two cycles later, when its data sit in
the wrapper's flop. *Written* gives the decisions that enter the decision
queue, *Held* the entries in the queue during the cycle, and *Coder* the
decision taken, with the latency of a set test in cycles after its pop.
Rows leave out the reads and asks of later walks where they do not bear on
the decisions shown. Run 38 took all four tables again on the set engine of
commit f18d4df, and every listed cycle was unchanged.

The first table is a run of significant pixels in the ``noise`` case with
lowest plane 0, at plane 8 (decisions 3,782 to 3,795). The ``Q2`` set of
block 177 is found significant and all four of its pixels become significant.

.. list-table:: Run of significant pixels
   :header-rows: 1
   :widths: 7 26 10 20 12 6 19

   * - Cycle
     - Queues
     - Memories
     - Set engine
     - Written
     - Held
     - Coder
   * - 3,783
     - SQ0 data (group 148)
     - SL write
     - pop waits for room
     -
     - 5
     - 7/0, set test, 4
   * - 3,784
     - ``Q2`` pop group 176, head gets set 177, ``Q2`` push group 176
     -
     - tests group 176
     -
     - 4
     - 7/1
   * - 3,785
     - ``Q2`` pop set 177, head gets group 162
     -
     - tests set 177
     - 7/0
     - 3
     - 8/0
   * - 3,786
     - SQ0 read word 48
     -
     - pixel 0 of set 177
     - 11/1
     - 3
     - 7/1
   * - 3,787
     - SQ0 read word 49
     -
     - pixel 1
     - 3/1, 8/0
     - 3
     - 8/1
   * - 3,788
     - SQ0 data (group 149)
     - SL write
     - pixel 2
     - 3/1, 8/0
     - 4
     - 7/0, set test, 4
   * - 3,789
     - SQ0 data (group 164)
     - SL write
     - pixel 3
     - 3/1, 8/0
     - 5
     - 11/1, set test, 4
   * - 3,790
     -
     - SL write
     - pop waits for room
     - 3/1, 8/1
     - 6
     - 3/1
   * - 3,791
     -
     - SL write
     - pop waits for room
     -
     - 7
     - 8/0
   * - 3,792
     -
     -
     - pop waits for room
     -
     - 6
     - 3/1
   * - 3,793
     -
     -
     - pop waits for room
     -
     - 5
     - 8/0
   * - 3,794
     - ``Q2`` pop group 162, head gets group 163, ``Q2`` push group 162
     -
     - tests group 162
     -
     - 4
     - 3/1
   * - 3,795
     - ``Q2`` pop group 163, head gets group 178, ``Q2`` push group 163
     -
     - tests group 163
     - 7/0
     - 3
     - 8/0
   * - 3,796
     - SQ0 read word 50, ``Q2`` pop group 178, head gets group 179
     -
     - tests group 178
     - 7/0
     - 3
     - 3/1

The pixels and their signs enter the queue two a cycle, so it fills to seven
entries and the pops wait until it holds four again. The coder takes a
decision in every cycle, and every set test is taken four cycles after its
pop. The pixels of set 177 were read from the tile buffer at cycle 3,767,
when its queue word was read ahead, so its pop needs no read.

The second table is a descent in the same run, at plane 11. ``Q8`` node 1
(``idx`` 12) is significant, and so are its first 4x4 quadrant (node 2), that
quadrant's first 2x2 set (block 4) and the first pixel of that block. The walk
of node 1 starts at cycle 248, in the ``Q4`` step, as soon as every ``Q4``
entry of the plane has been asked for, and the node is popped at cycle 450,
when the ``Q8`` step begins.

.. list-table:: Descent from an 8x8 set to a pixel
   :header-rows: 1
   :widths: 7 14 20 31 10 6 12

   * - Cycle
     - Queues
     - Memories
     - Set engine
     - Written
     - Held
     - Coder
   * - 248
     - ``Q2`` push group 119
     - PY data
     - walk of ``Q8`` node 1 starts, pixel 3 of block 119
     - 2/0
     - 7
     - 8/1
   * - 249
     -
     - TB read block 202, PY data
     - walk visits node 2 (significant)
     - 2/1, 8/0
     - 7
     - 2/0
   * - 250 to 252
     -
     -
     - walk visits nodes 3, 10 (significant) and 11
     -
     - 6 to 8
     - one a cycle
   * - 269
     -
     - PY read node 61 byte 1
     - the scan asks for node 2's quad, which waits for a free slot
     - 3/0
     - 6
     - 3/0
   * - 364
     -
     - PY read node 2 byte 0
     - pixel 1 of block 251
     - 3/1, 8/1
     - 6
     - 3/1
   * - 365
     -
     - PY read node 2 byte 1, SL write
     - pixel 2
     - 3/1, 8/1
     - 7
     - 8/0
   * - 366
     - ``Q2`` push group 251
     - PY data (byte 0), SL write
     - pixel 3
     - 3/0
     - 8
     - 3/0
   * - 367
     -
     - PY data (byte 1), TB read block 4
     - pop waits for room
     - 3/0
     - 8
     - 3/0
   * - 369
     -
     - TB data (block 4)
     - pop waits for room
     -
     - 7
     - 11/1
   * - 370 to 449
     -
     -
     - rest of the ``Q4`` step
     -
     - 3 to 10
     - one a cycle
   * - 450
     - ``Q8`` pop node 1
     - TB data
     - tests ``Q8`` node 1
     -
     - 4
     - 8/1
   * - 451
     -
     -
     - quadrant node 2
     - 13/1
     - 3
     - 3/0
   * - 452
     -
     -
     - child block 4
     - 12/1
     - 3
     - 3/1
   * - 453
     -
     -
     - pixel 0 of block 4
     - 11/1
     - 3
     - 8/1
   * - 454
     -
     -
     - pixel 1
     - 2/1, 8/0
     - 3
     - 13/1, set test, 4
   * - 455
     -
     - SL write
     - pixel 2
     - 2/0
     - 4
     - 12/1

The walk and its quad run far ahead of the pop, so after the pop the
quadrant, the block and its pixels follow one a cycle and the set test is
taken four cycles after the pop. The quad of node 2, asked at cycle 269,
waits 95 cycles for a slot, because the quads of the ``Q4`` entries asked
before it are consumed first, in order.

The third table is the octave step of the ``smooth3`` case with lowest plane
0, at plane 8. The last ``Q2`` entry of the plane ends the sorting, ``I`` at
level 3 is significant and its three bands are not, and ``I`` at level 2
follows.

.. list-table:: Octave-set test
   :header-rows: 1
   :widths: 7 28 20 20 9 6 15

   * - Cycle
     - Queues
     - Memories
     - Set engine
     - Written
     - Held
     - Coder
   * - 35
     - ``Q2`` pop group 16
     - TB read (3, 3) for refinement, TB data, SL write
     - tests group 16
     -
     - 4
     - 8/0
   * - 36
     - head gets group 1
     - TB read block 112 for quad 24, TB data
     - pixel 1 of group 16
     - 4/1, 8/0
     - 3
     - 4/0, set test, 4
   * - 37
     -
     - TB read block 113 for quad 24, TB data, SL write
     - pixel 2
     - 4/1, 8/0
     - 4
     - 4/1
   * - 38
     -
     - TB data, SL write
     - tests ``I`` at level 3
     - 4/1, 8/0
     - 5
     - 8/0
   * - 39
     - ``Q4`` push node 1
     - TB data, SL write
     - band HL3 (node 1)
     - 15/1
     - 6
     - 4/1, set test, 4
   * - 40
     - ``Q4`` push node 8
     -
     - band LH3 (node 8)
     - 12/0
     - 6
     - 8/0
   * - 41
     - SQ1 read word 0, ``Q4`` push node 9
     -
     - band HH3 (node 9)
     - 12/0
     - 6
     - 4/1
   * - 42
     - SQ1 read word 1
     -
     - tests ``I`` at level 2
     - 12/0
     - 6
     - 8/0
   * - 43
     - SQ1 read word 2, SQ1 data (node 1), ``Q8`` push node 1
     -
     - band HL2 (8x8 node 1)
     - 15/1
     - 6
     - 4/1
   * - 44
     - SQ1 data (node 8)
     -
     - band LH2 (8x8 node 4)
     - 13/0
     - 6
     - 8/0
   * - 45
     - SQ1 read word 64, SQ1 data (node 9), ``Q4`` push node 16
     -
     - quadrant node 16 of LH2
     - 13/1
     - 6
     - 15/1
   * - 46
     - ``Q4`` push node 17
     -
     - quadrant node 17
     - 12/0
     - 6
     - 12/0
   * - 47
     - SQ1 read word 3, SQ1 data (node 1)
     -
     - quadrant node 24
     - 12/0
     - 6
     - 12/0

The bands come one a cycle from walks that ran ahead, and the coder takes a
decision in every cycle. Group 1, pushed at cycle 33, went straight into a
read-ahead slot, so it needs no SQ0 read and reaches the head at cycle 36.
The test of ``I`` at level 3 is taken seven cycles
after it is made, because the pixels of group 16 filled the queue and neither
the octave step nor the bands wait for the queue to drain. ``I`` is not
popped from a queue, so its test is not a set test and the limit does not
apply to it.

The last table is a tile switch, from a run of the ``checker`` case with
lowest plane 0 followed by the same case with lowest plane 2. Cycles are
counted from the first tile's launch. The first tile ends with refinement bins
of plane 0, and the second starts at plane 12, where LL3 is not significant.
The second tile's half was armed at cycle 74. Its front walked the octave
levels 3, 2 and 1 at cycles 76, 80 and 84, read the pyramid bytes of four
quads under HH1 on port 0 at cycles 88 to 95 and their children's words from
half 1's tile buffer in the next cycles. The first tile read the pyramid on
port 1 and half 0's tile buffer meanwhile.

.. list-table:: Tile switch
   :header-rows: 1
   :widths: 7 22 14 26 9 6 16

   * - Cycle
     - Queues
     - Memories
     - Set engine
     - Written
     - Held
     - Coder
   * - 3,820
     -
     -
     - refinement bin
     - 10/0
     - 3
     - 10/0
   * - 3,821
     -
     -
     - last refinement bin of the first tile
     - 10/0
     - 3
     - 10/0
   * - 3,822
     -
     -
     -
     - 10/0
     - 3
     - 10/0
   * - 3,823
     -
     -
     - launch waits, the queue holds three
     -
     - 3
     - 10/0
   * - 3,824
     - ``Q4`` push LL3
     -
     - second tile launches in half 1
     - 12/0, 15/1
     - 2
     - 10/0
   * - 3,825
     - ``Q4`` push node 1
     -
     - band HL3 (node 1)
     -
     - 3
     - 10/0, last of the first tile
   * - 3,826
     - SQ1 read word 0, ``Q4`` push node 8
     -
     - band LH3 (node 8)
     - 12/0
     - 2
     - 12/0, first of the second tile, set test, 2
   * - 3,827
     - SQ1 read word 1, ``Q4`` push node 9
     -
     - band HH3 (node 9)
     - 12/0
     - 2
     - 15/1
   * - 3,828
     - SQ1 read word 2, SQ1 data (LL3)
     -
     - tests ``I`` at level 2
     - 12/0
     - 2
     - 12/0
   * - 3,829
     - SQ1 read word 3, SQ1 data (node 1), ``Q8`` push node 1
     -
     - band HL2 (8x8 node 1)
     - 15/1
     - 2
     - 12/0
   * - 3,830
     - SQ1 data (node 8), ``Q8`` push node 4
     -
     - band LH2 (8x8 node 4)
     - 13/0
     - 2
     - 12/0
   * - 3,831
     - SQ1 read word 64, SQ1 data (node 9), ``Q8`` push node 5
     -
     - band HH2 (8x8 node 5)
     - 13/0
     - 2
     - 15/1
   * - 3,832
     - SQ1 read word 65
     -
     - tests ``I`` at level 1
     - 13/0
     - 2
     - 13/0
   * - 3,833
     - SQ1 read word 66, SQ1 data (node 1), ``Q16`` push node 1
     -
     - band HL1 (16x16 node 1)
     - 15/1
     - 2
     - 13/0

The first tile queues its last decision at cycle 3,822 and the second
launches two cycles later, once the queue holds at most two entries. Its first
two decisions, LL3's test and the test of ``I`` at level 3, enter the queue
in the launch cycle, and the bands of levels 3, 2 and 1 follow one a cycle
from the walks of the arming. The coder takes the second tile's first
decision in the cycle after the first tile's last, and takes one in every
cycle after that.

The testbench counts the cycles inside a tile in which the coder could take
a decision but the queue is empty. Over every case at lowest planes 0, 2, 4
and 15 (its run ``even``) it reports the counts below, each with the tile's
decisions in parentheses. At lowest plane 15 every case has a single decision
and no idle cycle.

.. list-table:: Idle coder cycles inside a tile
   :header-rows: 1

   * - Case
     - Lowest plane 0
     - Lowest plane 2
     - Lowest plane 4
   * - ``checker``
     - 0 (3,825)
     - 0 (3,259)
     - 0 (2,729)
   * - ``flat``
     - 0 (1)
     - 0 (1)
     - 0 (1)
   * - ``flat_detail``
     - 0 (295)
     - 0 (185)
     - 0 (123)
   * - ``high``
     - 0 (208)
     - 0 (174)
     - 0 (140)
   * - ``low``
     - 0 (225)
     - 0 (191)
     - 0 (157)
   * - ``noise``
     - 0 (4,096)
     - 0 (4,096)
     - 0 (4,096)
   * - ``peak``
     - 0 (4,096)
     - 0 (4,096)
     - 0 (4,096)
   * - ``ramp``
     - 0 (1,587)
     - 0 (1,059)
     - 0 (727)
   * - ``smooth0``
     - 0 (4,096)
     - 0 (2,839)
     - 0 (574)
   * - ``smooth1``
     - 0 (4,096)
     - 0 (3,391)
     - 0 (970)
   * - ``smooth2``
     - 0 (4,096)
     - 0 (2,829)
     - 0 (530)
   * - ``smooth3``
     - 0 (4,096)
     - 0 (3,223)
     - 0 (883)
   * - ``sparse``
     - 0 (4,096)
     - 0 (3,470)
     - 0 (2,574)

No tile of the run has an idle cycle, and the 11 tiles that reach the
decision cap each take 4,096 cycles from the end of the tile before them.
The runs ``odd`` (the same tiles starting in half 1), ``stall`` with three
seeds (the coder stalled in 30% of cycles), ``stop`` (budget stops),
``switch``, ``stops`` and ``lead`` (stops before capped tiles of every kind,
and halves handed over 13 decisions before the end of the tile ahead) give no
idle cycle either. Of the 14,617 set tests that the coder takes in the run
``even``, 14,562 are taken four cycles after their pop, 13 after three, 30
after two and 12 after one, and none later. A tile whose half was handed over
before the end of the tile ahead takes its first decision in the next cycle.
The testbench counts one cycle between tiles at each such switch, 36 in the
run. The other 1,446 of the run's 1,482 cycles between tiles follow its 15
tiles of a single decision that have a successor, while the testbench loads
the next half and the engine arms it. The run ``handover`` hands tiles at the
cap over 0 to 21 cycles before the end of a capped tile ahead, which is with
as many of its decisions left, and that tile's front has stopped reading the
pyramid over a thousand cycles earlier. From a lead of 13 cycles each takes
4,096 cycles from that end. With a shorter lead the first decision comes 13
minus the lead cycles late, and no idle cycle follows. The run
``handover_busy`` gives the same leads before the stop of a ``sparse`` tile
whose front makes eight pyramid reads in a row, placed against the arming's
first reads, and then leads of 13 to 21 cycles for nine tiles at the cap
whose LL3 is not significant at the top plane, so that their armed fronts
read the pyramid through the octave walks too. The results are those of the
run ``handover``: 4,096 cycles from a lead of 13, and a first decision 13
minus the lead cycles late below it, with no idle cycle after it. In the run
``bands`` the tile ``bands_capped``, the ``bands`` pattern grown until it
reaches the cap at lowest plane 0, takes 4,096 cycles from the end of the
tile ahead with no idle cycle, and the ``bands`` tile has one idle cycle, at
plane 5 while a quad waits for its reads.

The run ``late_split`` codes ``late_split`` at the cap, whose plane-4 ``Q4``
step holds 34 sets and splits 4x4 node 40 after 18 sets that do not (its test
is decision 2,199). It hands ``ll3_bands``, whose LL3 and level-3 bands are
significant at the top plane, over after each of decisions 2,170 to 2,230,
so that the arming's pyramid reads meet that split's. It then hands the same
tile over 14 to 40 cycles before the end of ``late_split2``, in which the
split is decision 4,084. No tile of the run has an idle cycle, and each of
the 88 tiles at the cap takes 4,096 cycles.

The run ``stripes`` codes the ``stripes`` tile at the cap five times, each
half handed over 64 to 1,000 cycles ahead. Its plane 9 ends with a long
``Q16`` step and a refinement of three bins, so plane 8's first quad is
asked for before that refinement. The run ``top_split`` codes the
``top_split`` tile, whose top planes hold few decisions, right behind a
budget stop, and again behind a tile at the cap. The run ``turn_quad`` codes
the ``turn_quad`` tile at the cap five times, handed over 64 to 1,000 cycles
ahead; at its plane 6 a walk splits a 4x4 set as the step turns to
refinement, and the walk's quad is granted the tile-buffer path before the Q2
read-ahead. The run ``stop_lead`` codes the ``stop_lead`` tile, whose supply
has two cycles without an item in its first twenty, behind six budget stops
late in tiles of several kinds and behind a tile at the cap. Each tile at the
cap in these runs takes 4,096 cycles from the end or stop of the tile ahead,
with no idle cycle.

Coder loop
~~~~~~~~~~

The update of ``range`` and of the context state is the one single-cycle
loop. Context states are flops. The next decision and its context number are
registered ahead of the loop, and a bypass gives the state just written
when two decisions in a row use one context. ``low``, the outstanding count
and the bit output are pipelined behind the loop and never feed it. The
budget test compares a register with a constant, so it stays out of the loop.

Pixel receiver
~~~~~~~~~~~~~~

Every pixel input goes from its pin straight into a flop of the input
register (``in_data``, ``in_valid``, ``in_user``, ``in_last``), with no logic
between. The flop that drives ``pix_tready`` drives the pin alone. A second
flop, ``ready``, takes the same input and feeds the receiver's own logic,
the input register's copy of the ready (``in_ready``) and the clock enable.
The pin's flop therefore sees only the port's load. At 10 ns the pixel
port's budget of 8.1 ns and the setup uncertainty leave about 1.5 ns for
the flop and the wire to the pin. The floorplan document gives the placement
guide that holds the input register and the pin's flop at the west pins.

Output stage
~~~~~~~~~~~~

The output stage reads a record from its slot of the output FIFO once the
packer has written the record's header, and sends it on the coded stream at
one word a cycle. Port 1 of OF returns a word two cycles after its read is
issued, so up to three words may be read and not yet passed on to the skid
or output register, a bound that a credit count keeps. The oldest of them
is the head. It is held in the wrapper's read flop, or in one of two spare
registers that take a word still held there when the next read lands.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - From
   * - Skid register (``skid_data``, ``skid_last``, ``skid_valid``)
     - whenever it is empty and the head holds a word
     - the head
   * - Output register (``code_tdata``, ``code_tlast``, ``code_tvalid``)
     - while it is empty or ``code_tready`` is high
     - the skid register when it holds a word, else the head

A word at the head moves on in every cycle in which the skid register is
empty. It goes into the output register if that loads in the same cycle, and
into the skid register otherwise. While the skid register is full the head
waits, and the output register takes the skid register's word at its next
load. The read issue, the spare registers and the credits therefore follow
flops alone. ``code_tready`` drives only the 33 load enables of the output
register, the valid flops of the two registers and ``record_done``, 36 loads
in all. At 10 ns the coded stream's budget of 5.6 ns leaves about 4.0 ns
inside the block at ss for that fan-out.

``code_tready`` is never taken through a flop first, since that repeats or
loses a word (finding 6 of the design review). No word is lost or sent twice
under any pattern of ``code_tready``, single-cycle pulses included, and a
word leaves in every cycle while ``code_tready`` stays high. The skid
register adds no cycle at the ports, so the stream is the one that the
interface specification gives.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Contents
     - Port 0
     - Port 1
   * - Tile buffer
     - TB0 to TB3 (256x32)
     - two tiles, two coefficients a word
     - transform writes; pyramid builder reads during its scan
     - transform, pyramid builder or set engine reads, by ownership
   * - Set queues
     - SQ0, SQ1 (256x32)
     - ``Q2`` in SQ0; ``Q4``, ``Q8``, ``Q16`` in SQ1
     - push
     - pop
   * - Significant-pixel list
     - SL0, SL1 (256x32)
     - LSP, two entries a word
     - append
     - refinement read
   * - Pyramid
     - PY (1024x8)
     - 2x2 level of both tiles, two nodes a byte
     - pyramid builder writes during its scan; the armed front of the set
       engine reads
     - the back's front of the set engine reads
   * - Output FIFO
     - OF (256x32)
     - four records of at most 64 words
     - packer writes
     - output stage reads

Each macro stands behind ``sram_256x32`` (``sky130_sram_1kbyte_1rw1r_32x256_8``)
or ``sram_1024x8`` (``sky130_sram_1kbyte_1rw1r_8x1024_8``), which holds both
chip selects inactive while ``test_mode`` is high. ``sram_256x32`` has a
write enable for port 0 and captures port 0's read data as it does port 1's,
in the cycle after a read only, and ``sram_1024x8`` does the same. PY's port
0 takes the builder's select and address when the builder writes and the set
engine's otherwise, and an assertion in the top level fails if both select
it in one cycle. The tile buffer's enables follow the
pyramid builder's read selects, which are reset, so port 0 leaves reset as a
write port. The other 256x32 macros tie the enable to write. The macros have a
typical timing view only, so their timing figures are estimates. The memory
set-up builds run-time views of these two macros alone, so an instance of the
withdrawn 512x32 macro fails the build.

Speed grades
------------

One RTL and one layout serve two grades, which differ only in the period of
``clk`` in ``func``. Each grade has its own constraints, the same in every
line but the period, and its own sign-off level.

.. list-table::
   :header-rows: 1

   * - Grade
     - Level
     - ``clk`` in ``func``
     - Constraints
     - SRAM power budget
   * - 80 MHz
     - ``sepiolite_enc``
     - 12.5 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - 6 mW each
   * - 100 MHz
     - ``sepiolite_enc_f100``
     - 10 ns
     - ``constraints/func_f100.sdc``, ``constraints/shift_f100.sdc``
     - 7.5 mW each

The port budgets are those of the 80 MHz grade, since the logic and wires
outside the block do not get faster with its clock: 8.1 ns on the pixel
port, 5.6 ns on the coded stream and 16 ns on the register port. At 10 ns
the pixel port therefore keeps 1.9 ns of the period inside the block, and
the coded stream 4.4 ns. Synthesis and the layout work to the 100 MHz
constraints, and the 80 MHz grade is signed off on the same layout. The
cycle counts of this specification hold in both grades.

Four structures serve the shorter period. The lifting pipe sums its
prediction in carry-save form and finishes each sum in segments of at most
six bits a cycle, with its latency unchanged. The output stage's skid
register leaves ``code_tready`` with its load enables alone (see Output
stage). The pixel receiver's ``pix_tready`` flop drives the pin alone, and
its ``in_valid`` register has no reset, so that it lands on a plain scan
flop with the shorter setup. The floorplan document places each pixel input's
buffer beside its pin and its register beside the buffer, with no other
cell between pin and register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 12.5 ns (80 MHz grade), 10 ns (100 MHz grade)
     - 50 ns
     - everything but the register port
   * - ``hk_clk``
     - ``hk_clk``
     - 40 ns
     - 50 ns
     - register port and register file

The two clocks are asynchronous in both modes, and there are no generated
clocks. Each unit's clock passes through its own ``clock_gate``
(sky130_fd_sc_hd__sdlclkp), whose test enable is ``scan_en``.

A gate opens only while its unit has work. Once the last tile's final word
has been taken and no tile is in flight, the gated clocks of the transform
controller, the row unit, every column lane, the pyramid builder, the set
engine, the coder, the packer and the output FIFO stay stopped until the
next tile's first beat. The pixel receiver's clock runs while it waits for
that beat, so that it can accept it in the first cycle. With ``CTRL.ENABLE``
at 0 in the core and no tile or held beat in the receiver, no tile can
start, and the receiver's clock stops as well.

``rst_n`` resets the ``clk`` domain and ``hk_rst_n`` the ``hk_clk`` domain.
Both are active low, asserted asynchronously and released through
``reset_sync``. In test mode ``reset_sync`` passes its reset pin straight
through, so that a pattern shifted through the synchronizer's own flops
cannot reset the chains.

Configuration crosses from ``hk_clk`` to ``clk`` as a held shadow with a
four-phase request and acknowledge, and status crosses back the same way.
Requests and acknowledges are levels, not toggles, so a reset of either
domain alone leaves the pair in a state that the other side reads correctly:
the reset side's level returns to 0, the other side completes or abandons
the phase it is in, and a fresh transfer follows. A short core reset can
drop the acknowledge of a request that the register side is still closing,
and the core then sees the same request open after its release. The core
answers a request that was open when it left reset without a copy or a
capture, and the register side closes a request only on an acknowledge that
it has seen low within that request, so the snapshot and the shadow are
still whenever the other side takes them. The interface specification gives
the observable behaviour.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, both resets held inactive).

Scan is full. Eight chains in ``clk`` use ``scan_in[7:0]`` and
``scan_out[7:0]``, and one chain in ``hk_clk`` uses ``scan_in[8]`` and
``scan_out[8]``. Flops are swapped for scan flops after the floorplan and
stitched by location after global placement, with the eight core chains
within 5% of each other in length.

Floorplan
---------

The floorplan document gives the outline, the macro rows, the keep-outs, the
logic placement, the pins, the power grid and the scan stitching. Its rules
for metal-only changes belong to this specification:

* Spare cells stand in groups on a regular grid of 130 um over the whole
  standard-cell area, the west strip, the channels between macros and the
  edge channels included, so that every logic cell has a group within
  100 um. A group holds two ``inv_2``, a ``buf_2``, two ``nand2_2``, a
  ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, a ``mux2_2``, an ``sdfrtp_1``
  and an ``sdfxtp_1``, with one ``conb_1`` that ties every input. Outputs
  are open. Spares are placed before detailed placement, kept out of every
  repair, and named ``spare_NNN_KIND_K``.
* Each bit of ``ID.REVISION`` comes from its own ``conb_1`` through the
  wrapper ``tie_bit``, so that a change of ``mcon``, met1 and the vias above
  sets a new revision.
* Decap cells fill every gap of the rows that takes one, before detailed
  routing, and plain fill the gaps of one or two sites.

A metal-only change uses the spares and ties alone, since no cell can be
added to the filled rows. Its ECO stage and sign-off are described in the
back-end document.

Release 2.1
-----------

Release 2.1 is the layout of release 2.0 with a change in metal alone: it
reads ``ID`` = ``0x5E10_0104``, the next free revision, where 2.0 reads
release 1.2's ``0x5E10_0102``. Revision bit 1 moves from the ``HI`` to the
``LO`` output of its tie cell and bit 2 from ``LO`` to ``HI``. No cell is
added, removed, resized or moved, and no spare is used. The function, the
cycle counts, the port budgets, the pins and every other rule of this
specification are those of release 2.0, in both grades.

The 2.0 RTL, bench and scripts stay as they are, so that make rebuilds the
2.0 base. The RTL and bench of 2.1 are those of 2.0 with the patch
``eco/revision_2_1.patch``, which sets the revision constant to ``0x04`` and
the bench's expected ``ID`` to ``0x5E10_0104``. The layout is the ECO
stage's result of ``eco/revision_2_1.eco`` on the rebuilt base, whose DEF
must give the digest of release 2.0's build.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Limits
     - Frozen against the base
     - Goals
   * - ``sepiolite_enc_revision_2_1``
     - 80 MHz
     - those of ``sepiolite_enc``
     - base layers, pins, outline
     - no cell added, removed, resized or moved; at most 8 nets rerouted
   * - ``sepiolite_enc_revision_2_1_f100``
     - 100 MHz
     - those of ``sepiolite_enc_f100``
     - base layers, pins, outline
     - the same

The four nets of the two tie cells are the change's own. The allowance of
four more covers neighbours that the router may move to fit them.

Release 2.2
-----------

Release 2.2 makes new base layers on release 2.0's outline and pins, and
reads ``ID`` = ``0x5E10_0105``. The function, cycle counts and port budgets
are those of release 2.0 in both grades. It changes the layout in four
ways, each from a fault of 2.0 that metal cannot mend:

* The ``clk`` tree has a skew bound of 0.3 ns and ``clkbuf_8`` and
  ``clkbuf_16`` only, for at most 4.0 ns mean insertion at ss and fewer
  cells to a flop than 2.0's 11 to 14.
* The port registers' clock taps and buffers are placed one by one, so that
  every port has non-negative slack through the block's own views at both
  corners and in both grades.
* Spare groups and the ``scan_en`` tree are placed and fixed before the
  clock tree and kept out of later repair.
* Pins are placed from a table of release 2.0's pins, and the outline and
  pins of the DEF's digest equal release 2.0's.

Release 2.2 is pin-compatible with 2.0 but not timing-compatible: its clock
arrives earlier, and a top level balances its tree again from the 2.2 views.

The hand-off views hold both modes. Each corner has a functional and a
shift timing view, and the shift constraints time ``scan_en`` as a port at
the tester's 20 ns budget, since a tester switches it between shift and
capture at the test clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Goals beyond the limits
   * - ``sepiolite_enc``
     - 80 MHz
     - worst setup at ss at least +0.15 ns, worst hold at ff at least
       +0.05 ns
   * - ``sepiolite_enc_f100``
     - 100 MHz
     - the same
   * - ``sepiolite_enc_rehearsal_f100``
     - 100 MHz, frozen against the 2.2 base of the same run
     - the same, and the rehearsal's metal-only goals
