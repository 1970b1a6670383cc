Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below was fixed in the
plan, and the last column names the test or run that covers it. Findings
1 to 9 come from the first review of the plan, findings 10 to 12 from a
second review of the plan against the requirements, and findings 13 to 18
from a review of the set engine's armed-front schedule, which was made
after RTL freeze so that every tile at the decision cap takes at most 4,096
cycles. Finding 19 comes from a reading of the register file's crossings
against the reset outcomes of the interface specification, made after
closure, and was fixed in the RTL. Finding 20 comes from the bench run
``paced`` on the RTL of release 1.0, and findings 21 to 26 from a review of
the change that fixed it (the pyramid scan at two blocks a cycle), made
before the RTL change. Findings 27 and 28 come from the set engine's unit
bench plans ``bands`` and ``handover_busy`` (run 32), and findings 29 to 32
from a review of the schedule change proposed for them, made on a trial of
the RTL before it was merged. Findings 33 to 37 come from a reading of
release 1.1 as it was handed over, made to prepare its base layers for a
metal-only fix. Findings 38 to 40 are findings DR-10, DR-10a and DR-10b of
the review of the 100 MHz speed grade, made on its limits and on release
1.2 as built before the grade's design work. Findings 41 to 45 are findings
DR-11 to DR-15 of the review of the metal-only release 2.1, made on the plan
of that release and on release 2.0 as released. The unit bench plans named
below are those of the set engine's unit testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With set outcomes learned from a memory read behind the pop, three
       significant pixels popped in a row reach the coder 4, 6 and 8 cycles
       later, and a descent from 4x4 to a pixel idles the coder, so a tile at
       the decision cap takes up to 4,288 cycles.
     - high
     - Queue entries carry what decides their outcome (a set's index, a pixel
       group's pixels); the upper pyramid levels are in flops; the decision
       order is fixed in the specification.
     - Bench run ``workload`` (sparse tile at the cap): ``tile_cycles`` at
       most 4,096 and ``set_test_cycles`` at most 5. Bench run ``capped``
       (tiles at the cap back to back): ``tile_cycles_max`` at most 4,096.
       The pace check of every bench run: each paced tile at most 4,096
       cycles from the header ahead.
   * - 2
     - The octave set had no pyramid entry, so its first test needed five
       or more pyramid reads on every plane until it became significant.
     - medium
     - The octave-set maxima are derived from the upper nodes in flops at
       each tile's start.
     - Bench run ``workload`` with the ``flat_detail`` tile.
   * - 3
     - At an even 20 Mpixel/s input (one beat in four cycles), arrival,
       transform and coding add up to a tile every 4,424 cycles.
     - medium
     - The interface specification states the source's burst condition
       with its exact figure.
     - Bench run ``workload`` drives the source at the slowest rate that the
       burst condition allows. Bench run ``paced`` sends tiles at the cap
       from that source and holds them to 4,096 cycles a tile.
   * - 4
     - In shift mode a 0 shifted into a reset synchronizer's second flop
       resets the core and clears every chain.
     - high
     - ``reset_sync`` passes its reset pin through in test mode; the reset
       crossing is listed for ``func`` with its own entry for ``shift``.
     - The scan shift simulation, with a pattern that puts 0 into every
       synchronizer flop.
   * - 5
     - The core copying live registers at a tile boundary can take a value
       that was never written if a write lands on the copy edge.
     - high
     - A shadow frozen while a transfer is open, with a request and an
       acknowledge, and a fresh transfer after a core reset.
     - Bench runs ``config``, ``core_reset`` and ``hk_reset``.
   * - 6
     - Taking ``code_tready`` through a flop first sends a word twice after
       ready goes 0 then 1, or loses one after 1 then 0.
     - medium
     - ``code_tready`` drives the output register's load enable directly.
       Since the 100 MHz grade a skid register takes the word that the FIFO
       read advance passes on while the output register is held, so the
       advance follows flops alone.
     - Bench runs ``stalls`` with single-cycle ready pulses; the coder's
       unit bench with random ready and single-cycle ready pulses.
   * - 7
     - A latency register counting stall cycles reads thousands when the
       output FIFO fills, and 6 for a decision queued behind two others.
     - medium
     - The latency counts only cycles in which the coder can take a
       decision, up to the cycle in which it takes the set's decision.
     - Every bench run reads ``SET_LATENCY`` and fails above 5.
   * - 8
     - In ``func`` the last flop of each chain drives ``scan_out`` with no
       budget, or with the 20 ns shift budget against a 12.5 ns clock.
     - medium
     - ``scan_in`` and ``scan_out`` carry a commented false path in
       ``func``.
     - Sign-off's ``constrained`` and ``exceptions`` checks in ``func``.
   * - 9
     - Utilization counted from plain flops (45.3%) and sign-off's figure
       after the scan swap with taps (47 to 48%) disagree.
     - medium
     - 46% is defined as standard cells after the scan swap, taps excluded,
       plus macros, over the core; the die was sized from it at RTL freeze
       and is fixed since, and the floorplan check prints the figure for
       the current netlist.
     - The floorplan check in CI, seen to fail on an outline 5% too small.
   * - 10
     - Two sets popped in one queue word: the second waits behind the
       first one's pixel decisions and misses the 5-cycle limit; a counter
       that stops at the decision queue's entrance misses the wait inside
       it.
     - high
     - Queue words are read ahead into head registers and entries are
       popped one at a time, only when the decision can reach the coder
       within the limit; the latency runs to the cycle in which the coder
       takes the decision.
     - Every bench run reads ``SET_LATENCY``; the set engine's unit bench
       times every set test from its pop to the coder's take, decision-queue
       waits included, and fails above 5.
   * - 11
     - Toggle handshakes reset in one domain alone either lose a transfer
       (after an even number of transfers) or hang the pixel port (a short
       core reset pulse missed by the slow clock).
     - high
     - Levels in place of toggles: a four-phase request and acknowledge, a
       dirty flag set by the register reset, and a ``want`` level held by
       the core until a configuration arrives.
     - Bench run ``reset_pulses``.
   * - 12
     - A configuration copied at the receiver's tile boundary changes the
       coder's settings in the middle of the previous tile, and one copied
       at the coder's boundary changes the transform's in the middle of the
       next.
     - medium
     - The configuration is taken when a tile's first beat is accepted and
       travels with its tile-buffer half to every unit.
     - Bench run ``config``.
   * - 13
     - The next tile's half is armed again in the cycle after its own
       release, because ownership is seen one cycle late, so a later tile
       starts from the released tile's settings and pyramid nodes.
     - high
     - A half is armed only while its released flag is clear (set by the
       release, cleared once the transform side takes the half back) and
       no release of it falls in the same cycle.
     - Unit bench: every plan fails on a tile-buffer or pyramid read of a
       half that the coding side does not own; seen to fail with the fix
       taken out (plans ``even`` and ``stop``).
   * - 14
     - A tile launched in the cycle of a budget stop meets the stopped
       tile's queue reads in flight and its push-back on the one queue
       write port.
     - medium
     - The launch clears the queues, the list and the old front, every read
       tag with them, and the queue write ports take only the launch's
       push in that cycle.
     - Unit bench plan ``stops`` (12 stops, each followed by a tile at the
       cap, 9 of them with reads in flight); bench run ``capped`` (budget
       stops followed by tiles at the cap).
   * - 15
     - Near the end of a tile the current front holds the pyramid port, so
       a half handed over 13 cycles before that end is not read in time and
       the next tile at the cap takes 4,097 cycles.
     - medium
     - The current front is cleared once its tile has queued its last
       decision. Since release 1.1 the armed front reads the pyramid on its
       own port (finding 28), so the current front no longer delays it.
     - Unit bench plan ``lead`` (each tile at the cap handed over 13
       decisions before the end of the tile ahead): 4,096 cycles each. Plan
       ``handover_busy`` (leads of 0 to 21 after a budget stop inside the
       stopped tile's pyramid reads): on the RTL of release 1.0 up to 4
       cycles late at leads of 13 to 21 (the 8-cycle case of the analysis
       was not reproduced) and 1 to 4 idle cycles after the first take at
       leads of 6 to 13 (run 32); since release 1.1, 4,096 cycles at every
       lead of 13 or more and no idle cycle after a first take (run 34).
   * - 16
     - The cycle in which the coder stops a tile at its budget takes no
       decision, so a tile at the cap after a budget stop takes 4,097
       cycles from the stopped tile's last decision.
     - medium
     - None in the set engine: removing the cycle would change the budget
       rule and so the coded output. A tile after a stop is counted from
       the stop, and the specification says so.
     - Unit bench plans ``stop`` and ``stops``: every tile at the cap after
       a stop takes 4,096 cycles from the stop.
   * - 17
     - A fixed wait of 12 cycles before a launch is longer than a tile whose
       first walk needs no split reads requires.
     - low
     - A front that has read all it can is ready at once; otherwise the
       wait remains, and the hand-over must come 13 cycles before the end
       of the tile ahead.
     - Unit bench plan ``lead``: a lead of 12 gives one idle cycle in each
       tile at the cap and 13 none. Plan ``handover``: leads of 0 to 21,
       each lead below 13 delays the first take by 13 less the lead.
   * - 18
     - Several cycle counts in the schedule's examples disagreed with each
       other.
     - low
     - Corrected in the specification's cycle tables, which are taken from
       unit bench runs.
     - Unit bench plans ``even``, ``switch`` and ``stop``.
   * - 19
     - A register-side reset while a configuration transfer is open drops
       the request at once, and the shadow was reloaded with the reset
       values in the reset's first ``hk_clk`` cycle. The core may still copy
       the shadow up to three ``clk`` cycles after the request rose, four
       when a synchronizer resolves late, so the copy was clean by 2.5 ns at
       the nominal clocks, and not at all after a late resolution. The core
       could then take a mix of two configurations.
     - medium
     - The shadow loads only from the second ``hk_clk`` cycle after the
       register side's reset has ended, more than 120 ns after the reset
       falls, against at most 50 ns for a copy under way.
     - Runs ``hk_reset`` and ``reset_pulses`` check the outcome of a reset
       swept across a transfer. The margin cannot show in a zero-delay
       simulation and rests on the reasoning above: with the fix taken
       out, every run still passes.
   * - 20
     - With every tile at the decision cap and each tile's beats spread
       over ``W`` cycles, a source whose first beat is taken only when its
       tile can start has tile k+2 handed over ``W`` + ``T_post`` cycles
       after the end of tile k, which is the end of tile k+1. The set
       engine needs 13 cycles more before the launch, so every other tile
       takes 4,109 cycles and the mean is 4,102.
     - high
     - The pyramid scan reads two blocks a cycle, the second through the
       tile buffer's port 0, which shortens ``T_post`` from 931 to the
       specification's new figure. ``W`` is unchanged, and the margin that
       it leaves covers the release-to-ready cycles and the launch.
     - Bench run ``paced`` (12 tiles from a source whose first beat waits
       for ``pix_tready``, 12 whose first beat is held early): failed at
       4,102 cycles a tile on the RTL of release 1.0 (run 31).
   * - 21
     - The proposed change started the scan in the cycle of the level-3
       column pass's last write. With four lanes that write goes to word
       57 of both macros of the half while the scan's first even block
       reads port 0 of the same macros, so coefficients or a pyramid byte
       would be lost.
     - medium
     - The scan's first port-0 read comes at least one cycle after the
       last port-0 write into the half, and ``T_post`` counts that cycle.
     - The transform's unit bench fails on a port-0 write to a half during
       its scan, and on any pyramid byte or upper node that differs from
       the reference model; an assertion in the RTL forbids a read and a
       write on one port in one cycle.
   * - 22
     - ``T_post`` and the margin were given only approximately, and the
       bench's ``built`` estimate, last beat plus ``T_post``, kept the old
       931. Tiles of the failing case then count as built late, and the
       pace check skips them.
     - medium
     - The specification gives ``T_post`` exactly for 4, 3 and 2 lanes and
       derives the margin from the release-to-ready cycles and the 21
       cycles before a launch. The bench uses the new figure.
     - The transform's unit bench fails when ``T_post`` differs from the
       specification's figure for its lane count; bench run ``paced``.
   * - 23
     - A source that meets the burst condition tile by tile but pauses
       between tiles, 100 and 1,700 cycles in turn, runs faster than 20
       Mpixel/s on its own and still gets 4,266 cycles a tile: the tile
       after the long pause is handed over 658 cycles after the end of
       the tile ahead.
     - medium
     - The burst condition also asks that each first beat be offered no
       later than 4,096 - ``W`` cycles after the previous tile's last beat,
       and kept offered until taken. This is a new condition on the
       readout block.
     - Third phase of bench run ``paced``: first beats offered 2 and 931
       cycles after the last beat ahead, in turn.
   * - 24
     - The burst condition said that the source sustains 20 Mpixel/s only
       if it holds, and that a slower source gets a lower rate. With the
       margin, a window somewhat longer than ``W`` still gives 4,096
       cycles a tile.
     - low
     - The condition is stated as sufficient.
     - None; a wording fix.
   * - 25
     - Port 0 of the two halves can be busy in one cycle (one half
       scanned while a tile streams into the other), the port's mode must
       be a write after a core reset in the middle of a scan, and a
       capture flop on a gated clock would miss read data.
     - low
     - Port 0 is selected and addressed per macro by half, comes out of
       reset as a write port, and the wrappers and their capture flops
       run on the free-running clock.
     - Bench runs ``capped`` and ``paced`` (a tile streams into one half
       during the other's scan) and ``core_reset`` and ``reset_pulses``
       (resets in mid-traffic), with every record compared.
   * - 26
     - The address map said that port 0 only writes, and the
       specification's tile flow kept the old scan time and ``T_post``.
     - low
     - Both documents describe the new scan and its port sharing.
     - None; a document fix.
   * - 27
     - The ``bands`` pattern at the cap (``bands_capped``) takes 4,098
       cycles. The ``Q4`` look-ahead sees only the eight read-ahead slots,
       three of which wait for queue reads while entries are popped one a
       cycle, so a quad that splits is asked for three cycles before its
       pop and needs six.
     - medium
     - The ``Q4`` read-ahead holds 16 entries, so a quad is asked for 11
       cycles before its pop in a run of pops.
     - Unit bench plan ``bands``: 4,096 cycles at the cap (run 34, 4,098 in
       run 32).
   * - 28
     - A tile at the cap launched after a budget stop inside the stopped
       tile's pyramid reads is refused the port for up to eight cycles, has
       1 to 4 idle cycles after its first take at leads of 6 to 13 and takes
       up to 4,100 cycles at leads of 13 to 17.
     - medium
     - The armed front reads the pyramid on port 0, which the pyramid
       builder uses only while it scans a half that the transform owns, and
       the back's front keeps port 1. Neither is refused.
     - Unit bench plan ``handover_busy`` (run 34; it failed in run 32).
   * - 29
     - The trial first gave the armed front the pyramid port ahead of the
       back's front for its first ten armed cycles. A hand-over falls
       anywhere in the tile ahead, so eight refused reads of the tile ahead
       delay a quad that its deeper read-ahead asked for only 11 cycles
       before the pop: ``late_split`` with ``ll3_bands`` armed in its plane-4
       ``Q4`` step takes 4,097 cycles.
     - high
     - The armed front's own port (finding 28) in place of the priority.
       The review's reason, that a front is armed only while both halves
       belong to the coding side, fails for the first tile and after the
       tile ahead has ended. In those cases the tile launches within a few
       cycles of its hand-over, and the builder's next write into the other
       half comes at least 888 cycles after it.
     - Unit bench plan ``late_split`` (``ll3_bands`` handed over at every
       decision of the step, and at leads of 14 to 40 before
       ``late_split2``): passes in run 34 and fails on the priority trial.
       The unit bench fails a port-0 read made more than 64 cycles after its
       half's hand-over while the transform owns the other half, and an
       assertion at the top level forbids a builder write and a set engine
       read on port 0 in one cycle.
   * - 30
     - With the priority, the statement that the reads of the tile ahead do
       not delay the armed front was false for fronts that read the
       pyramid after their first ten armed cycles.
     - low
     - With its own port the armed front is never refused, and the
       specification says so.
     - Plan ``handover_busy`` with nine more tiles whose LL3 is not
       significant at their top plane.
   * - 31
     - The structure of the ``Q4`` look-ahead and head was given two ways,
       which give leads of 11 and 10 cycles, and the 16-way head select
       would sit in the pop's compare path at 12.5 ns.
     - low
     - Each read-ahead queue's head is a register loaded in the pop cycle;
       the look-ahead keeps a binary pointer register and gives 11 cycles.
     - Plan ``late_split``: all 88 quads of node 40 asked for 11 cycles
       before their pop; the sign-off's timing (run 35).
   * - 32
     - The specification's cycle tables are unit bench outputs, and the
       deeper read-ahead could change them.
     - low
     - The descent table, the idle table and the latency distribution of
       plan ``even`` were run again and are unchanged, and the paragraph
       after the idle table was rewritten. The tables of a run of
       significant pixels, the octave set and the tile switch were not run
       again.
     - Plan ``even`` and a trace of ``noise`` at plane 11 (run 34).
   * - 33
     - ``ID`` reads ``0x5E10_0100`` in releases 1.0 and 1.1, though 1.1
       asks more of the readout block (the burst condition's second
       clause), so software cannot tell which rules apply.
     - medium
     - ``ID[7:0]`` is ``REVISION``, each bit from its own tie cell behind
       ``tie_bit``; release 1.2 reads ``0x5E10_0102``. The interface
       specification lists each release's value and the known issue of 1.0
       and 1.1.
     - Run ``registers``, which fails on any other ``ID`` (seen with
       ``REVISION`` 0x03); the floorplan step stops unless it finds the
       eight tie cells.
   * - 34
     - The base layers hold no spare cell, so any fix after tape-out needs
       every mask again.
     - medium
     - Spare groups on a 130 um grid (267 groups of 12 cells), every logic
       cell within 100 um of one, inputs tied, outputs open, kept out of
       every repair.
     - Floorplan check ``spare groups`` (seen to fail at a reach of 50 um,
       run 40); scan shift check of the spare flops' tie nets (seen to
       fail, run 40).
   * - 35
     - The finishing stage places plain fill only, so the block adds no
       decoupling of its own.
     - low
     - Decap in every gap that takes one, placed after the antenna diodes
       and before detailed routing, plain fill in the rest.
     - DRC, LVS, routing and power of the sign-off (run 40): clean, with
       183,289 decap cells and 0.6 uW of their leakage at tt.
   * - 36
     - The flow has no ECO stage, and nothing shows that a fix can be made
       in metal and vias alone.
     - high
     - ``flow/eco.tcl`` maps an edit list onto spares and ties on the
       routed base and reroutes only the touched nets, into a variant's
       own build; the variant has its own sign-off configuration with
       ``[frozen]`` base layers, pins and outline.
     - The rehearsal change of ``eco/`` (revision bit 0, a spare
       ``dffr``, ``nor2`` and ``inv``) signed off with ``frozen`` passing
       (runs 42 and 44).
   * - 37
     - The run records give the worst slack but no path, so a reader of
       ``runs/`` cannot see which paths bind or how close the next ones
       are.
     - low
     - Each whole sign-off's record carries the five worst setup paths at
       ss and the worst hold path at ff of each mode, taken from the
       sign-off's reports by ``scripts/timing_excerpt.py``.
     - Records of runs 40 and 43.
   * - 38 (DR-10)
     - The first draft of the 100 MHz limits scaled the port budgets with
       the period (pixel 6.5 ns, coded stream 4.5 ns), though the readout
       block's logic and the wires across the die do not get faster with
       the block's clock, so the chip's paths would miss by 1.6 ns and
       1.1 ns while the block's sign-off passed.
     - high
     - The 100 MHz limits keep 8.1 ns, 5.6 ns and 16 ns, and both ports
       join the paths to close. ``constraints/func_f100.sdc`` differs from
       ``constraints/func.sdc`` in the core clock's period alone.
     - The timing and ``sdc`` checks of the ``sepiolite_enc_f100``
       sign-off against the locked budgets (runs 61 and 68).
   * - 39 (DR-10a)
     - At 10 ns with 8.1 ns outside, the pixel port keeps 1.9 ns inside
       the block; release 1.2's inputs, partly spent in hold delay cells,
       come to about -1.0 ns, and ``pix_tready`` to about -0.2 ns.
     - high
     - Port registers at the west pins with only the port buffer between,
       each buffer beside its pin and each register beside its buffer;
       no repair cell on those nets, the smallest buffer, the registers
       clocked just before the mean arrival; ``pix_tready`` from a flop
       that drives the pin alone; ``in_valid`` on a plain scan flop.
     - Setup and hold of every ``pix_*`` port at ss and ff in the
       ``sepiolite_enc_f100`` sign-off (runs 61 and 68), the port registers'
       arrivals against the mean from ``make clock-report`` (runs 52 to
       55), and sign-off's ``clocks`` check of the port-register skew.
   * - 40 (DR-10b)
     - ``code_tready`` reaches ``u_out_fifo.spare_count[1]`` with +1.18 ns
       at 12.5 ns and about -1.3 ns at 10 ns.
     - high
     - A skid register behind the output register, so that the FIFO read,
       the spare words and the credits start from flops, and
       ``code_tready`` drives only the output stage's 33 load enables and
       three valid flops; it is still not registered, as finding 6 requires.
     - Bench runs ``stalls`` with random ``code_tready`` patterns against
       the model's words; setup on ``code_tready`` at ss in the
       ``sepiolite_enc_f100`` sign-off (runs 61 and 68).
   * - 41 (DR-11)
     - The ``frozen`` check starts from the base rebuilt in the same run, so
       a drift of a script or a tool would change the base while every
       check passes; no digest of the 2.0 layout was recorded, and equal
       figures do not show equal placement or fill.
     - high
     - ``scripts/def_digest.py`` hashes the base DEF's outline, cells,
       fill, pins and base-layer shapes, sorted and free of time stamps;
       ``runs/base_2_0.digest`` holds the digest of a build of a clean
       clone of 1c08a3f with the tool versions, and ``make base-digest``
       compares every build's base with it. No file that the base build
       reads differs from 1c08a3f.
     - ``make base-digest-fault`` (one cell moved by one site: the cells
       alone differ, run 74); ``base-digest`` in the whole sign-off
       (run 79).
   * - 42 (DR-12)
     - Two ECO changes shared one build folder, one configuration and one
       output folder, with stamps by file time, so one change's
       configuration could pass on the other's layout.
     - high
     - Each change builds in ``build/eco/NAME``, its stages follow a digest
       of its patch and edit list, and its configurations name its folder
       and sign off into folders of their own. The rehearsal's
       configuration and record rows are retired; its files still build.
     - The whole sign-off on a clean checkout, whose record names each
       configuration's layout (runs 79 to 82).
   * - 43 (DR-13)
     - The ECO configurations had the limits and ``[frozen]`` but no
       targets of their own, so the count of rerouted nets was reported
       and never judged.
     - medium
     - Goals on the ``frozen`` figures: no cell added, removed, resized or
       moved, and at most 8 nets rerouted (the four tie nets and four
       neighbours); the patched bench expects ``0x5E10_0104``.
     - Both 2.1 sign-offs, ``goals`` and ``bench`` (runs 81 and 82).
   * - 44 (DR-14)
     - The revision of 2.1 was left open, which allowed a value that
       software would read as older than 1.2, and different tie bits and
       bench patches.
     - medium
     - 2.1 reads ``0x5E10_0104``: bit 1 moves from ``HI`` to ``LO`` and bit
       2 from ``LO`` to ``HI`` of their own tie cells.
     - The patched bench's ``registers`` run on the patched RTL and on the
       2.1 final netlist (runs 81 and 82).
   * - 45 (DR-15)
     - The ECO stage ran only the scan shift simulation on its own netlist;
       the reset check read the unpatched RTL, and equivalence and the view
       read-back read the base build.
     - medium
     - Make targets of the 2.1 build: ``scan-shift-2.1``, ``equiv-2.1``,
       ``xcheck-2.1``, ``check-floorplan-2.1`` and ``check-views-2.1``,
       all run by ``make signoff``.
     - The whole sign-off's record, which lists each own check with the
       build that it read (runs 79 to 82).
   * - 46 (DR-16)
     - The rehearsal's patch and edit list were cut for the 1.2 base, so
       both hunks are rejected on the 2.2 RTL and bench, and its tie swap
       would give release 2.1's value.
     - high
     - The rehearsal is derived again for the 2.2 base: revision 0x05 to
       0x03, which no release takes, with spare and flop names from the 2.2
       netlist, and signed off at 100 MHz with ``[frozen]``.
     - The rehearsal's level of the whole sign-off (run 93), with its
       ``registers`` run, equivalence and own checks.
   * - 47 (DR-17)
     - Pins were placed by the pin placer within ranges, so a new netlist
       reorders them, and the pin table compared the layout with itself.
     - high
     - Every pin is placed from a table of release 2.0's pins, written
       from a build of 1c08a3f, and the outline and pins of the DEF's digest
       must equal release 2.0's.
     - ``pin-compare`` in ``make signoff``, and ``pin-compare-fault``, which
       fails on a copy with one pin moved (runs 91 to 93).
   * - 48 (DR-18)
     - A shallower tree moves the clock arrival that a top level balances
       against, which no check of the block sees.
     - high
     - The integration notes say that 2.2 is pin-compatible but not
       timing-compatible, give 2.2's arrivals beside 2.0's at each corner
       and tell a top level to balance its tree again from the 2.2 views.
     - The arrival table of the integration notes, from the constraint views
       of run 92 and of a 1c08a3f build, and the view read-back of both
       grades (runs 92 and 93).
   * - 49 (DR-19)
     - The view read-back judged only the views' difference from the flat
       timing, so a negative port slack through the views passed.
     - medium
     - ``check-views-top`` times every port through the abstract and each
       mode's views at a stand-in top level and fails on a negative slack
       or a timed port with no path. The rehearsal's configuration carries
       the 100 MHz goals. The goals stay in the project's configurations,
       not in the locked files, which hold the specification's limits.
     - ``check-views-top`` on 2.2's views (passes), ``check-views-top-2.0``
       on 2.0's (fails at ``pix_tready``) and ``check-views-top-fault``
       (fails at ``scan_in[0]``), all in ``make signoff`` (run 93).
   * - 50 (DR-20)
     - No release run had applied the lock check, since no locked files
       stood beside the clean clones.
     - medium
     - The release runs of 2.2 run in a clone beside the locked files.
     - The lock check in the release runs' record (run 94).
