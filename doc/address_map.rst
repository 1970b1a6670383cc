Sepiolite-ENC address map
=========================

Ten macros hold the encoder's memories. Each 256x32 macro is a
``sky130_sram_1kbyte_1rw1r_32x256_8`` behind ``sram_256x32`` and the pyramid
is a ``sky130_sram_1kbyte_1rw1r_8x1024_8`` behind ``sram_1024x8``. Port 0
writes and port 1 reads, except that the pyramid builder also reads the tile
buffer through port 0 during its scan, and the set engine's armed front reads
the pyramid through port 0. In the tables, ``x`` and ``y`` are a
coefficient's column and row in the 32x32 tile, and ``h`` is the tile-buffer
half. A queue slot is the queue's write position, which wraps at the number
of words the queue owns, and an LSP entry's number is its place in the list.
The set engine empties the queues and the list when a tile ends, so every
tile starts at slot 0 and entry 0.

No register lies in a macro. Software sees the macros only through the coded
stream, and reads the release from ``ID.REVISION`` (register 0, bits 7:0) as
the interface specification and the integration notes describe. The map
below holds for releases 1.2 and 2.0.

.. list-table::
   :header-rows: 1

   * - Logical address
     - Instance
     - Word
     - Bits
   * - coefficient ``(x, y)`` of half ``h``
     - ``u_tb0`` to ``u_tb3``: number ``2h + (((x >> 1) ^ y) & 1)``
     - ``8y + (x >> 2)``
     - 15:0 for even ``x``, 31:16 for odd ``x``
   * - ``Q2`` slot ``i`` (0 to 255)
     - ``u_sq0``
     - ``i``
     - 31:0
   * - ``Q4`` slot ``i`` (0 to 63)
     - ``u_sq1``
     - ``i``
     - 13:0
   * - ``Q8`` slot ``i`` (0 to 15)
     - ``u_sq1``
     - ``64 + i``
     - 13:0
   * - ``Q16`` slot ``i`` (0 to 3)
     - ``u_sq1``
     - ``80 + i``
     - 13:0
   * - LSP entry ``i`` (0 to 511)
     - ``u_sl0``
     - ``i >> 1``
     - 9:0 for even ``i``, 25:16 for odd ``i``
   * - LSP entry ``i`` (512 to 1,023)
     - ``u_sl1``
     - ``(i - 512) >> 1``
     - 9:0 for even ``i``, 25:16 for odd ``i``
   * - 2x2 nodes of 4x4 node ``(x4, y4)`` of half ``h``, pair ``j``
     - ``u_py``
     - ``512h + 2(8 y4 + x4) + j``
     - 3:0 quadrant ``2j``, 7:4 quadrant ``2j + 1``
   * - record word ``w`` of output slot ``r`` (0 to 3)
     - ``u_of``
     - ``64r + w``
     - 31:0; word 0 is the header

The two banks of a half take alternate pairs of coefficients, and the
pattern shifts by one pair from row to row. The two rows of a 2x2 block, and
two neighbouring pairs of one row, therefore lie in different macros and are
read in one cycle. A final coefficient is stored in sign-magnitude, with the
sign in bit 15. The transform's intermediate values, which the next level
reads back, are two's complement.

The pyramid uses words 0 to 127 of each half, and words 128 to 511 and 640
to 1,023 are never written. The tile's first ``Q4`` entry, the LL3 set, is
placed in the queue's read-ahead at the tile's start and has no word.

The packer writes a record's payload words first and its header last, and
the output stage reads a slot only after the header has been written. The
coder holds at most four records open, one a slot, so a slot is never
rewritten while it is being read.

Shared ports
------------

Several units share some macro ports. None of these meetings is visible at
the block's ports, and each is settled as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Users
     - Rule
   * - Tile-buffer port 1 of a half
     - transform passes, pyramid scan, set engine
     - The half's port 1 follows its owner. The set engine takes a half
       only once its pyramid is built, and the transform's passes and the
       pyramid scan never read in the same cycle.
   * - Tile-buffer port 0 of a half
     - transform (write), pyramid scan (read)
     - The scan's first read select comes in the cycle after the level-3
       column pass's last write select into the half, and the transform
       writes the half again only for a later tile, once the set engine has
       released it. Address, select and write enable are set for each macro,
       so one half can read for the scan in a cycle in which the other takes
       a write of the next tile.
   * - Set engine's tile-buffer reads
     - ``Q2`` read-ahead, split quads, refinement
     - One read a cycle, granted by the set engine's current step: in the
       ``Q2`` step the read-ahead first, in refinement the refinement reads
       first, and the quads first otherwise.
   * - Pyramid port 1
     - set engine's back front (read)
     - The front that codes the back's tile reads alone.
   * - Pyramid port 0
     - pyramid builder (write), set engine's armed front (read)
     - The builder writes only while it scans a half that the transform
       owns, and never during an arming, as the specification's decision
       schedule derives. The builder's select and address take the port when
       it writes, and an assertion in the top level fails if the set engine
       selects it in the same cycle.
   * - ``u_sq1`` reads
     - ``Q4``, ``Q8`` and ``Q16`` read-ahead
     - One read a cycle, for the smallest side that has words stored and
       room in its read-ahead.
   * - ``u_sl0``, ``u_sl1``
     - append (write), refinement (read)
     - An append to the word that is being read waits until the read has
       passed.
   * - ``u_of``
     - packer (write), output stage (read)
     - The output stage reads a slot only after its header is written, and
       the packer reaches a slot again only after that record has left.

Entries
-------

.. list-table:: ``Q2`` entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - block number ``16 (y >> 1) + (x >> 1)``
   * - 23:20
     - mask: bit ``q`` for quadrant ``q`` (0 top-left, 1 top-right,
       2 bottom-left, 3 bottom-right) still insignificant; 1111 marks an
       unsplit 2x2 set
   * - 19:0
     - pixel group: quadrant ``q`` in bits ``5q + 4`` (sign) and
       ``5q + 3`` to ``5q`` (``idx``); unsplit set: ``idx`` in 3:0, the rest 0

.. list-table:: ``Q4``, ``Q8`` and ``Q16`` entry
   :header-rows: 1

   * - Bits
     - Field
   * - 13:8
     - node number within its side: ``8 y4 + x4``, ``4 y8 + x8`` or
       ``2 y16 + x16``
   * - 3:0
     - ``idx``

An LSP entry is ``32y + x``. Bits that a table leaves out are written as 0.

Upper pyramid nodes
-------------------

The set engine holds the 4x4, 8x8 and 16x16 nodes of both halves in flops.
The pyramid builder writes them one at a time, by node number:

.. list-table::
   :header-rows: 1

   * - Node number
     - Node
   * - 0 to 63
     - 4x4 node ``8 y4 + x4``
   * - 64 to 79
     - 8x8 node ``64 + 4 y8 + x8``
   * - 80 to 83
     - 16x16 node ``80 + 2 y16 + x16``
