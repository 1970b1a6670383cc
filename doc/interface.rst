Sepiolite-ENC interface
=======================

Sepiolite-ENC receives tiles of pixels on one AXI4-Stream, sends one coded
record for each accepted tile on another, and is configured through a
four-phase register port. This document gives what is seen at the ports and
registers, fully enough to verify the block from them. The coding algorithm
and the record's payload are defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz, or 100 MHz in the 100 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hk_clk``
     - in
     - 1
     -
     - register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``hk_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``pix_tdata``
     - in
     - 16
     - ``clk``
     - pixel in bits 11:0; bits 15:12 are ignored
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk``
     - pixel stream valid
   * - ``pix_tready``
     - out
     - 1
     - ``clk``
     - pixel stream ready
   * - ``pix_tlast``
     - in
     - 1
     - ``clk``
     - last pixel of a tile
   * - ``pix_tuser``
     - in
     - 1
     - ``clk``
     - first pixel of a tile
   * - ``code_tdata``
     - out
     - 32
     - ``clk``
     - record word
   * - ``code_tvalid``
     - out
     - 1
     - ``clk``
     - coded stream valid
   * - ``code_tready``
     - in
     - 1
     - ``clk``
     - coded stream ready
   * - ``code_tlast``
     - out
     - 1
     - ``clk``
     - last word of a record
   * - ``reg_req``
     - in
     - 1
     - ``hk_clk``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``hk_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``hk_clk``
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - ``hk_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``hk_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``hk_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``hk_clk``
     - chain inputs; bit 8 is the ``hk_clk`` chain
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``hk_clk``
     - chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored.

Pixel stream
------------

The pixel stream is an AXI4-Stream slave. A beat is transferred in a cycle in
which ``pix_tvalid`` and ``pix_tready`` are both high. A tile is 1,024 beats
in raster order, row 0 first and column 0 first within a row. The first beat
has ``pix_tuser`` high and the 1,024th has ``pix_tlast`` high.

The receiver counts beats from a beat with ``pix_tuser`` high.

.. list-table:: Framing
   :header-rows: 1

   * - Beat seen
     - Outcome
   * - ``pix_tuser`` high
     - starts a tile as its beat 0; a tile in progress is discarded and
       counted as a framing error
   * - ``pix_tuser`` low, no tile in progress
     - dropped and counted as a framing error
   * - beat 1 to 1,022 with ``pix_tlast`` high
     - the tile is discarded with this beat and counted as a framing error
   * - beat 1,023 with ``pix_tlast`` low
     - the tile is discarded with this beat and counted as a framing error
   * - beat 1,023 with ``pix_tlast`` high
     - the tile is accepted

A discarded tile produces no record. An accepted tile produces exactly one
record, and records leave in the order in which their tiles were accepted.

``pix_tready`` is low while the core is in reset, until the core has received
a configuration after its reset, and while no tile is in progress and either
``CTRL.ENABLE`` is 0 or the encoder has no free tile buffer. Inside a tile
``pix_tready`` stays high, so the receiver takes one beat a cycle. A tile that
has started is completed even if ``CTRL.ENABLE`` is cleared meanwhile.

A tile is coded with the configuration that the core holds in the cycle in
which the tile's first beat is transferred, also when that beat is held
before the tile starts. A held tile starts only while ``CTRL.ENABLE`` is 1 in
the core.

Burst condition
~~~~~~~~~~~~~~~

The encoder holds two tiles: one that is being received and transformed,
and one that is being coded. The coder needs at most 4,096 cycles a tile.
A source sustains 20 Mpixel/s at 80 MHz and 25 Mpixel/s at 100 MHz, and
is held off only while the coder is
busy with the tile before or the transform with the previous tile, when it
meets two conditions:

* each tile's 1,024 beats arrive within ``W = 4,096 - T_post - M`` cycles
  of its first beat;
* each tile's first beat is offered no later than ``4,096 - W`` cycles
  after the previous tile's last beat, and is kept offered until it is
  taken.

``T_post`` is the transform and pyramid work that follows a tile's last
beat, a fixed number of cycles from the cycle in which the last beat is
accepted to the cycle in which the tile is ready for coding. The margin
``M`` of 112 cycles leaves room to start the next tile and hand it to the
coder. The specification derives both in its Tile flow section.

.. list-table::
   :header-rows: 1

   * - Column lanes
     - ``T_post``
     - ``W``
   * - 4 (as built)
     - 819
     - 3,165
   * - 3
     - 955
     - 3,029
   * - 2
     - 1,155
     - 2,829

Once the source waits for a free half, the conditions give 4,096 cycles a
tile, and they are sufficient, not necessary: a window somewhat longer than
``W`` still gives 4,096 cycles a tile, since the margin exceeds what the
launch needs. In a burst from an idle core the source does not yet wait, and
the tile after the first can start up to 21 cycles after the first one ends,
less the cycles by which its half was handed over before that end. A source that breaks them is accepted, at a lower rate.
The second condition was added in release 1.1. Without it, a source that
pauses 100 and 1,700 cycles between tiles in turn gets about 4,266 cycles
a tile, by the analysis of finding 23 of the design review.

The receiver's ready is registered. When a tile cannot start at once,
because no tile buffer is free or ``CTRL.ENABLE`` is 0, the receiver may
still take the tile's first beat and at most one more, and it holds them
with ``pix_tready`` low until the tile can start. Until the start,
``pix_tready`` may fall and rise again, but no more than these two beats are
taken. The tile is inside from
that start on.

Coded stream
------------

The coded stream is an AXI4-Stream master. ``code_tdata`` and ``code_tlast``
are stable while ``code_tvalid`` is high and ``code_tready`` is low.
``code_tvalid`` is low while the core is in reset.

A record is one header word and at most ``BUDGET`` payload words, or one
payload word when ``BUDGET`` is 0.
``code_tlast`` is high on its last word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - ``budget``
     - the tile's ``BUDGET`` setting
   * - 25:22
     - ``min_plane``
     - the tile's ``PLANES.MIN`` setting
   * - 21:18
     - ``top``
     - bit length of the tile's largest coefficient magnitude
   * - 17:13
     - ``seq``
     - number of tiles accepted before this one since the core's reset, modulo 32
   * - 12:0
     - ``decisions``
     - number of decisions coded, 0 to 4,096

The payload holds the coded bits, first bit in bit 31 of the first payload
word. It has ``ceil((S + 9) / 32)`` words for a tile with ``S`` range
renormalizations, padded with zeros. A tile with no decisions has a payload
of one word (the 9 bits of the flush).

Throughput figures
~~~~~~~~~~~~~~~~~~

The top-level testbench measures throughput on the coded stream. A record
ends in the cycle in which its last word, with ``code_tlast`` high, is
accepted, and intervals are counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``tile_cycles``
     - ``workload``
     - the cycles from the first record's end to the last record's end,
       divided by the number of records less one and rounded to the nearest
       cycle
   * - ``tile_cycles_max``
     - ``capped``
     - the longest interval between the ends of two successive records,
       taken over every pair of successive records among the ten that are
       sent back to back
   * - ``tile_period_paced``
     - ``paced``
     - in each of the run's three phases, the cycles from the phase's first
       record's end to its last record's end, divided by the number of
       records less one and rounded up, and of the three phases the largest
   * - ``set_test_cycles``
     - every run
     - ``SET_LATENCY`` as read at the end of the run

The ``capped`` run sends the ``coarse2`` tile ten times with ``BUDGET`` 63
and ``PLANES.MIN`` 0, in alternate tile-buffer halves, and each of the ten
ends at the 4,096-decision cap. The source offers a beat in every cycle and
the first beat of the next tile straight after a tile's last, and
``code_tready`` stays high. Each tile is built at least 64 cycles before the
header of the record ahead leaves, otherwise the run fails, so an interval
holds the coder's time for the later tile and the switch between the two
tiles.

The run repeats one tile because the figure counts record ends. The header
carries the decision count, so a record can leave only after its tile's last
decision, at one word a cycle. The interval between two record ends is
therefore the later tile's coding time plus the difference in length between
the two records, and it equals the tile time only when the records are of
equal length. The run fails if any record's length differs from the first
record's, or if any interval exceeds 4,096 cycles. Of the cases that end at
the cap, ``coarse2`` took the longest from header to header when each was
sent back to back. The run's log lists every
interval together with the interval between the two headers.

Each case at the cap is also held to 4,096 cycles tile by tile, in every run
of the testbench, by the pace check. A tile is paced when it was built at
least 64 cycles before the header ahead left and ``code_tready`` stayed high,
with no core reset, from that header to its own. The interval between the
two headers is then the tile's coding time, and it must be at most 4,096
cycles for a tile of any number of decisions. The header is written eight
cycles after the coder takes the tile's last decision, or nine when the
packer's last part-word has to wait a cycle because the last chunk also
completed a word. A record whose last event, a flush with a run of
outstanding bits, fills more than that word leaves only once the run's whole
words are written, ``8 + ceil((f + n) / 32)`` cycles after the last decision,
where ``n`` is the event's length in bits and ``f`` the bits already in its
first word, and one cycle later for each payload word of the next record
written meanwhile. For records whose last event fits one chunk, two headers
may therefore stand one cycle further apart than the ends of their tiles, and
the check allows 4,097. The check cannot
tell that extra cycle from an idle coder cycle, so a tile with one idle cycle
and the shorter header delay would pass it. The ``capped`` run, whose records
are equal, and the set engine's unit testbench, which times every tile from
the coder's takes, have no such allowance.

A tile built only after the tile ahead has ended meets an idle coder and is
not paced. After its ten tiles back to back, the ``capped`` run sends the
``coarse2`` tile in this way twice, once into each half, and fails unless both
headers leave equally long after their tiles were built. It also sends budget
stops with a tile at the cap behind them.

The ``paced`` run sends the ``coarse2`` tile with ``BUDGET`` 63 and
``PLANES.MIN`` 0, each ending at the 4,096-decision cap, from the slowest
source that the burst condition allows, with ``code_tready`` high.
Beat ``i`` of a tile (0 to 1,023) is offered from ``floor(i * (W - 1) /
1,023)`` cycles after the cycle in which the tile's first beat was
transferred, so the last beat is offered ``W - 1`` cycles after the first. A
beat that ``pix_tready`` holds off is offered until it is taken, and the beats
after it keep their own cycles, so the source then catches up at one beat a
cycle. The run has three phases, of twelve, twelve and thirteen tiles, and
between two phases the core is idle and every record has left.

In the first phase a tile's first beat is offered from the cycle after the
tile ahead's last beat was transferred. The receiver's ready is registered,
so it can take and hold that beat before the tile can start, which opens the
source's window early. In the second phase the first beat is offered from two
cycles after that last beat and is taken only when the tile starts.

In the third phase the source pauses between tiles. A tile's first beat is
offered from two cycles and from ``4,096 - W`` cycles (931) after the tile
ahead's last beat was transferred, in turn, and is offered until it is taken.
The longer pause places the first beat in the latest cycle that the burst
condition allows. The phase sends thirteen tiles, so its twelve intervals
come in six pairs of the two pauses. All three sources meet the burst
condition.

The run fails if the figure of any phase or any interval between two record
ends within a phase exceeds 4,096 cycles, if any record is not at the cap, or
if the records differ in length. It also fails if a tile's last beat came
less than ``W - 1`` cycles after its first, which would mean a source ahead
of its pace. Because the records are equal and at the cap, an interval less
4,096 is the time in which the coder stood idle before the later tile's first
take, as seen from the coded stream. The log lists this for every interval,
with the interval, the number of cycles by which the tile was built before
the header ahead, estimated from ``T_post``, and the cycles for which the
tile's first beat was offered before it was taken.

The first two phases test their cases only while the receiver meets the
first beats as planned, which the run checks at the ports. Every tile of a
phase but the first counts, because the first meets an idle core. The run
fails unless, in the first phase, at least one first beat was taken in the
cycle in which it was first offered and its tile was then held with
``pix_tready`` low before it started. It also fails unless, in the second
phase, at least one first beat was offered in a cycle in which it was not
taken.

Register port
-------------

The register port is a four-phase handshake on ``hk_clk``. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata``, in the same ``hk_clk`` cycle or
earlier, and raises ``reg_req``. It holds all four until it sees ``reg_ack``
high. It then lowers ``reg_req``. The block
lowers ``reg_ack`` once it has seen ``reg_req`` low, and the next request may
start once ``reg_ack`` is low. Each request is carried out exactly once. The
block raises ``reg_ack`` between 2 and 4 ``hk_clk`` cycles after ``reg_req``
rises. ``reg_rdata`` is 0 except while ``reg_ack`` is high after a read.

.. list-table:: Registers
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``ID``
     - read
     - ``0x5E10_0105``
     - bits 31:16 ``BLOCK``: ``0x5E10``;
       bits 15:8 ``VERSION``: ``0x01``;
       bits 7:0 ``REVISION``: the release (see below)
   * - 1
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ENABLE``: the receiver may start tiles
   * - 2
     - ``BUDGET``
     - read, write
     - 63
     - bits 5:0: most payload words in a record
   * - 3
     - ``PLANES``
     - read, write
     - 0
     - bits 3:0 ``MIN``: lowest bit-plane coded
   * - 4
     - ``STATUS``
     - read
     - 1
     - bit 0 ``CFG_PENDING``: a written value, or the reset values after a
       register-port reset, or, after a core reset, the fresh copy, has not
       yet reached the core;
       bit 1 ``CORE_CFG``: the core holds a configuration
   * - 5
     - ``TILES_IN``
     - read
     - 0
     - bits 15:0: tiles accepted since the core's reset
   * - 6
     - ``TILES_OUT``
     - read
     - 0
     - bits 15:0: records whose last word has left since the core's reset
   * - 7
     - ``FRAME_ERR``
     - read
     - 0
     - bits 15:0: framing errors since the core's reset
   * - 8
     - ``SET_LATENCY``
     - read
     - 0
     - bits 7:0: largest set-test latency since the core's reset, in cycles

Bits that a register does not define read as 0 and ignore writes. Numbers 9
to 63 read as 0 and ignore writes, and such an access is acknowledged like
any other. A write to a read-only register is acknowledged and changes
nothing.

Identification
~~~~~~~~~~~~~~

``ID.BLOCK`` names the block and ``ID.VERSION`` the register map, which has
not changed since release 1.0. ``ID.REVISION`` tells software which release,
and so which rules of this specification, the block follows.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - ``REVISION``
   * - 1.0
     - ``0x5E10_0100``
     - ``0x00``
   * - 1.1
     - ``0x5E10_0100``
     - ``0x00``
   * - 1.2
     - ``0x5E10_0102``
     - ``0x02``
   * - 2.0
     - ``0x5E10_0102``
     - ``0x02``
   * - 2.1
     - ``0x5E10_0104``
     - ``0x04``
   * - 2.2
     - ``0x5E10_0105``
     - ``0x05``
   * - ECO rehearsal, which no release takes
     - ``0x5E10_0103``
     - ``0x03``

Releases 1.0 and 1.1 read the same value, though 1.1 added the second clause
of the burst condition (see Burst condition). Software that reads ``0x00``
cannot tell the two apart, so the system must then drive the pixel stream by
both clauses, which keeps the rate on either release. This is a known issue
of both releases.

Release 2.0 added the 100 MHz grade but reads ``0x5E10_0102``, the value of
release 1.2, because its top-level bench was held as it stood at release 1.2
and expects that value. Software cannot tell 2.0 from 1.2. Both follow the
same rules of this specification, and the grade is set by the clock that the
system gives the block. This is a known issue of release 2.0.

Release 2.1 is the layout of release 2.0 with two ``REVISION`` bits moved in
metal, and reads ``0x5E10_0104``, the next free value. It follows the same
rules as 2.0 and 1.2 in both grades. Software that reads ``0x04`` knows
that the block is release 2.1, and one that reads ``0x02`` knows
only that it is 1.2 or 2.0.

Release 2.2 makes new base layers and reads ``0x5E10_0105``. ``0x03``
belongs to the rehearsal that shows a base ready for a metal-only change,
and no release takes it.

Each ``REVISION`` bit comes from a tie cell of its own, so a release that
changes the metal layers alone also sets a new ``REVISION``. Every later
release takes the next value, whether it changes every mask or only the
metal.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``BUDGET`` and ``PLANES`` form the configuration. A write updates
the register at once, and it reads back at once. The register file then sends
the whole configuration to the core: it copies the registers into a shadow,
which stays frozen while a transfer is open, and the core copies the shadow.
Writes made during an open transfer are sent by the next one. A value
therefore reaches the core within 20 ``hk_clk`` cycles and 10 ``clk``
cycles of the cycle in which the last write's ``reg_ack`` rises, and
``STATUS.CFG_PENDING`` is 1 until it has, and reads 0 at most 4 ``hk_clk``
cycles after the copy has landed, unless a later write is waiting. The
core never holds a mix of two configurations.

Each tile takes the configuration that the core holds when its first beat is
accepted, and keeps it to its record's end, whatever is written meanwhile.
Two writes in a row to one register leave the second value. Writes to
different registers may reach the core in one transfer or in two.

Status
~~~~~~

``STATUS.CORE_CFG``, ``TILES_IN``, ``TILES_OUT``, ``FRAME_ERR`` and
``SET_LATENCY`` are a snapshot of counters in the core, renewed
continuously. A value is at most 20 ``hk_clk`` cycles older than the core's
at the rise of the read's ``reg_req``. A counter counts a transfer within 2
``clk`` cycles of it, and a beat held before its tile starts within 2 ``clk``
cycles of that start.
The counters wrap at their width, except ``SET_LATENCY``, which holds its
largest value.

Resets
------

Either reset may be asserted at any time, alone or with the other, for any
length, and is released synchronously to its own clock inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Every tile in the core is lost, including records not yet sent.
       ``pix_tready`` and ``code_tvalid`` are low. The core's counters
       restart from 0 and the next tile's ``seq`` is 0. The registers keep
       their values. After the release the core answers a transfer that
       was open before the reset without taking it, and asks for a fresh
       copy of the registers, which arrives within 20 ``hk_clk`` cycles;
       ``pix_tready`` stays low until it has. A record that was being sent
       is cut off: its remaining words are never sent. The status
       registers keep their last snapshot until the core is out of reset.
   * - ``hk_rst_n`` alone
     - The registers return to their reset values and ``reg_ack`` is low.
       The status registers read 0 until the first snapshot after the
       release. The core goes on with the tiles it holds. The register file
       then sends the reset values to the core, so no new tile starts
       until ``CTRL.ENABLE`` is written to 1 again.

A register request that is high in the first ``hk_clk`` cycle after
``hk_rst_n`` rises is carried out once the block's reset has ended, within 6
``hk_clk`` cycles. A request raised in a later cycle is acknowledged in 2 to
4 ``hk_clk`` cycles. A pixel beat offered in the first ``clk`` cycle after
``rst_n`` rises is accepted once the core holds its configuration.

Concurrent requests
-------------------

The table lists the cases in which two requests meet on one register, one
transfer between the clock domains or one stream, and gives the outcome. The
last column names the runs of the top-level testbench that meet the case, as
a monitor of the register file and the output stage counted them. Their
checks cover the outcome unless the column says otherwise.

The cycle in which the core copies the shadow cannot be seen at the ports.
The testbench finds it from a write of ``CTRL.ENABLE``, whose copy raises
``pix_tready`` one cycle later because the receiver's ready is registered.
Later writes are made with the request rising at the same phase of
``hk_clk`` against ``clk``, so their copies land as many cycles after the
request, and first beats and resets are placed against that cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Bench run
   * - Register write while a configuration transfer is open, including a
       write in the ``hk_clk`` cycle in which the shadow is loaded
     - The register takes the value at once. The shadow stays frozen until
       the transfer has closed, and the next transfer sends the value.
     - ``config``, ``reset_pulses``
   * - Two writes to one register before a transfer takes them
     - Only the second value reaches the core.
     - ``registers``
   * - Writes to different registers close together
     - The order is free. They reach the core in one transfer or in two,
       and never as a mix of two configurations.
     - ``config``
   * - Tile's first beat in the ``clk`` cycle in which a copy lands
     - The tile takes the configuration that the core held before the copy.
     - ``config`` (first beats from 3 cycles before the copy to 3 after)
   * - ``STATUS`` read while a transfer closes
     - ``CFG_PENDING`` reads 1 until the register side has seen the core's
       acknowledge, and 0 from the next cycle on unless a later write is
       waiting.
     - ``config``, ``reset_pulses`` (``config`` checks the reads of 1 and
       0, ``reset_pulses`` only a read of 0)
   * - Register read in the ``hk_clk`` cycle in which a status snapshot
       lands, or while the read is acknowledged
     - The read returns the snapshot before the new one, whole.
       ``reg_rdata`` holds that value while ``reg_ack`` is high, and the
       next read returns the new snapshot.
     - ``workload``, ``config`` (a count must lie within the status bound
       and never fall below an earlier read, which cannot tell the
       snapshot before the new one from the new one)
   * - ``rst_n`` during a configuration transfer
     - The registers keep their values. After the release the core answers
       the open transfer without copying it and asks for a fresh one, so
       ``pix_tready`` stays low until that copy has landed.
     - ``core_reset``, ``reset_pulses``
   * - ``rst_n`` during a status transfer
     - The status registers keep their last snapshot until the core is out
       of reset. After the release the core answers the open transfer with
       the snapshot that it holds from before the reset, whole. The first
       snapshot taken after the release shows the counters at 0.
     - ``core_reset``, ``reset_pulses``
   * - ``hk_rst_n`` during a configuration transfer
     - The transfer is abandoned. The core keeps the configuration it
       holds, or takes the one being sent if its copy is under way. The
       shadow is loaded with the reset values two ``hk_clk`` cycles after
       the block's reset has ended, and a fresh transfer sends them.
     - ``hk_reset``, ``reset_pulses``
   * - ``hk_rst_n`` during a status transfer
     - The status registers read 0 from the reset until the first snapshot
       after the release. The core's counters go on.
     - ``hk_reset``, ``reset_pulses`` (``hk_reset`` checks that the first
       read after the release gives 0 or a snapshot taken after it)
   * - Pixel beat in the first ``clk`` cycle after ``rst_n`` rises
     - ``pix_tready`` is low, so the beat waits. It is accepted once the
       core holds its configuration.
     - ``core_reset``
   * - Pixel beat in the first ``clk`` cycle after ``hk_rst_n`` rises
     - The core is not reset, and it takes the beat as any other. A tile
       that starts before the reset values reach the core takes the
       configuration that the core holds.
     - ``hk_reset``
   * - Register request in the first ``hk_clk`` cycle after ``hk_rst_n``
       rises
     - Carried out once the block's reset has ended, within 6 ``hk_clk``
       cycles.
     - ``hk_reset``
   * - Register request in the first ``hk_clk`` cycle after ``rst_n``
       rises
     - The register port does not see the core's reset. The request is
       acknowledged in 2 to 4 ``hk_clk`` cycles, and a write reaches the
       core within the bound given under Configuration.
     - ``core_reset``
   * - ``code_tready`` low while a record's header is written
     - The header goes into the record's slot of the output FIFO whatever
       the stream does, and the word on ``code_tdata`` holds. Records leave
       whole and in order, and the coder waits only while four records are
       open.
     - ``stalls``, ``core_reset``, ``hk_reset``

A ``hk_rst_n`` that falls while the core may still be copying the shadow
drops the request at once, but the shadow stays frozen until two ``hk_clk``
cycles after the block's own reset has ended. That is more than three
``hk_clk`` cycles (120 ns) after ``hk_rst_n`` falls, whereas a copy started
before the reset lands at most four ``clk`` cycles (50 ns, or 40 ns at
100 MHz) after it, even
when a synchronizer resolves a cycle late. A zero-delay simulation cannot
show this margin, which rests on that reasoning. The ``hk_reset`` run checks
only the outcome.

Scan
----

With ``test_mode`` and ``scan_en`` high and both resets high, the nine
chains shift on the rising edge of their clock. Chains 0 to 7 are clocked by
``clk`` and chain 8 by ``hk_clk``. The macros are disabled while
``test_mode`` is high, and the reset synchronizers pass their reset pins
straight through.
