Cunner-WMB design review
========================

The plan was reviewed against the Cunner-WMB block implementation
specification before design work started. Each finding below was shown with a
concrete failing case, and the plan (``plan.rst``) and the interface document
(``interface.rst``) carry its fix where it has one. R1 to R12 come from the
first review, R13 to R16 from a later reading of the plan against the
specification, R17 from the pipeline model, R18 to R22 from the review of the
work for release 1.2 (the strip's area, the track alignment, the M6 bands and
the views), and R23 from the first strip trial of that release. R24 to R27
are the changes of the RTL at commit ``9d3cc0d`` that alter the architecture
(request credits and FIFO depth, response credits and what a read reserves,
the counter clear, what OCCUPANCY counts), R28 to R30 the faults that
the review of that change found, and R31 the release 1.3 layout's miss of
the hold-buffer target.

A finding is high when it loses or corrupts data or stops the block in
operation, and medium when it blocks layout, timing or test. The last column
gives the state of the test or run that covers the finding, and is brought up
to date as results come in. Runs named ``test=NAME`` are testbench runs
(``make test``), and the protocol models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 25 19 13

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A store to a filled entry is in B1 in cycle ``c`` and a read of the
       same sector in ``c+1``. The read takes the SRAM word before the
       store's fold is written and returns the sector without the store's
       bytes.
     - high
     - Read hits, write-backs and fill merges read through the fold bypass,
       newest first.
     - ``test=read_hit`` (reads one, two and three cycles behind stores),
       pipeline model
     - passes in ``make test`` and in the bench check of sign-off
   * - R2
     - Stores S1 and S2 to a filled entry enter B1 two cycles and one cycle
       before its write-back is chosen. The write-back reads the entry before
       either fold lands and frees it, so both stores are lost or land in the
       entry's next sector. A store in the same cycle also matches S2 in
       flight and folds into the closed entry.
     - high
     - The write-back is an operation that enters B1 behind the stores and
       reads through the bypass. The entry is closed from then and freed when
       the write-back leaves B4, and a store that meets a closed entry opens
       a new one.
     - ``test=ordering`` (store stream at the high-water mark), pipeline
       model
     - passes in ``make test`` and in the bench check of sign-off
   * - R3
     - Store S0 misses and allocates entry E. Read R hits E before its fill
       and waits. Store S1 to the same bytes folds into E, and R is answered
       after the fill with S1's bytes, against arrival order.
     - high
     - A store that meets an unfilled entry with pending reads closes it and
       opens a new entry, whose fill is held until the closed entry's
       write-back is queued.
     - ``test=ordering`` (store, read, store to one sector with a slow
       fill), message model
     - passes in ``make test`` and in the bench check of sign-off
   * - R4
     - The fill merge of E is in flight when a read of its sector reaches
       B1. The read sees E unfilled and joins the pending table after E's
       waiting reads were released, so it is never answered. Eight such reads
       use up the partition's credits, and the in-order queue then blocks all
       four banks.
     - high
     - B1 compares against every operation in flight, fill merges included.
       A read that meets an entry whose fill has merged, or is merging, is a
       hit.
     - ``test=read_hit`` (reads timed across a fill merge), pipeline model
     - passes in ``make test`` and in the bench check of sign-off
   * - R5
     - The pending table holds seven reads when four reads to unfilled
       entries arrive back to back. The last slot goes to the first of them,
       and another reaches B2 with nowhere to wait. A store miss without a
       free entry, a read hit that loses the SRAM port and a read without a
       response credit fail in the same way.
     - high
     - A request FIFO ahead of B1, whose head enters B1 only with its
       resources reserved. Nothing stalls after B1, and fills, answers and
       write-backs take B1 ahead of the head after four cycles of waiting.
     - ``test=resources`` (full pending table, full buffer, NoC response
       backpressure), message model deadlock check
     - passes in ``make test`` and in the bench check of sign-off
   * - R6
     - With one request slot per bank, in-order dispatch stalls whenever the
       bank of the queue head has no credit. Random banks then give 0.61 to
       0.80 sectors a cycle against 1.0 (38.4 GB/s).
     - high
     - A request FIFO and request credits in each bank that cover the
       four-cycle credit loop, eight of each since R24. The credit reset
       values are stated.
     - ``test=workload`` (random sector addresses), figure
       ``throughput_gbps`` of at least 38.4
     - passes in ``make test`` and in the bench check of sign-off
   * - R7
     - Poison applied as an XOR of the stored check bits with ``P`` leaves a
       syndrome of ``s ^ P``. A double error whose syndrome is ``P`` then
       decodes as clean, and a read returns two flipped bits with status 00.
       A full rewrite of a poisoned word also reads back differently before
       and after its entry's write-back.
     - high
     - Poison sets the check bits to ``code(data) ^ P``, so the syndrome is
       ``P``. A store of all eight bytes of a word clears its poison in every
       case.
     - ``test=ecc`` (each double error whose syndrome is ``P``, full-word
       store over a poisoned word before and after its write-back)
     - passes in ``make test`` and in the bench check of sign-off
   * - R8
     - In a core reset alone, the clock gates of the entry registers keep
       their enables low. The entry state keeps its values, and after reset
       stale entries still match their sectors.
     - high
     - ``wmb_clock_gate`` passes the clock while the level's synchronized
       reset is asserted, in both clock domains.
     - ``test=core_reset`` (stores and reads to the resident sectors after
       reset), ``test=ring`` (ring reset alone in mid-traffic)
     - passes in ``make test`` and in the bench check of sign-off
   * - R9
     - After a core reset of a partition alone, credits and responses that
       the data array held from before the reset overrun the partition's
       counters or answer new reads.
     - medium
     - The array's side of the ``da_`` ports is reset with the core domain
       and leaves reset no later than the partition, which sends no request
       while in reset. The specification states that a core reset drops the
       buffered stores.
     - ``test=core_reset`` (fills and write-backs in flight, a request in the
       first cycle after reset)
     - passes in ``make test`` and in the bench check of sign-off
   * - R10
     - A strip of 40 um cannot carry its buses past the queue SRAMs. They
       block M1 to M4 over their 28 um, which leaves about 264 free M6 tracks
       against about 630 wires in each half.
     - medium
     - Strip height of the SRAM height plus a 17 um wiring band, planned at
       46 um.
     - first global route of the top (overflow and congestion map at the
       SRAM row)
     - fixed in layout with a 68 um strip and the half merge output
       registers: 0 overflow at the top's global route after placement, 0
       violations after detailed routing (``runs/top_place_3.rst``,
       ``runs/top_route_1.rst``). The planned 46 um strip overflowed by
       656 tracks
   * - R11
     - About 8,000 flops at 64 entries do not fit in ten chains of at most
       650 flops.
     - medium
     - 14 chains in each partition and 6 in the top were planned, fixed at
       the first synthesis and only allowed to rise. The first synthesis
       set 16 in each partition (15 core, one ring) and 11 in the top, and
       R29 raises them to 17 and 19.
     - chain check in CI on the stitched netlist
     - passed in release 1.2: 15 chains of 585 flops and one of 122 in each
       partition, 10 of at most 630 and one of 80 in the top (chain script,
       floorplan check in CI); R29 covers the chains of the current RTL
   * - R12
     - From the queue at the die's centre to the B0 of the farthest bank is
       276 to 306 um, longer than a 300 um bound between registers.
     - medium
     - The bound is one repeated wire of at most 350 um. A register in each
       half of the strip is the fallback, and spends one spare cycle of
       latency.
     - dispatch paths in the timing report of the first top placement
     - passes at the top's placement: 312 um and +100 ps to ``u_bank0``,
       327 um and +110 ps to ``u_bank3`` (``runs/top_place_2.rst``)
   * - R13
     - Reads R1 and R2 (different tags) wait on unfilled entry E. The fill
       merge answers R1 through the one response register of B4, and no
       operation answers R2. If R2 is answered later from the buffer, a store
       S to the sector can enter B1 first and fold into E, which is now
       filled, and R2 returns S's bytes although it came before S. A test
       with one waiting read passes.
     - high
     - A pending-read answer operation. After a fill merge enters B1, one
       answer for each further waiting read enters in the next cycles, ahead
       of every other operation.
     - ``test=ordering`` (several reads waiting on one fill, then a store),
       pipeline model (fails without the answer operation)
     - passes in ``make test`` and in the bench check of sign-off
   * - R14
     - The data array holds all eight request credits and the occupancy is
       at the high-water mark. A write-back enters B1, and nothing stalls
       after B1, but it has no credit and no place to keep its sector. The
       entry is freed at B4 and the stores are lost. A store miss can lose
       its fill request in the same way, so the entry is never filled, and a
       read miss its read. An array that returns credits at once hides this.
     - high
     - An ordered data-array request queue. A store, read or write-back
       enters B1 only with a slot reserved in it. A held fill keeps no slot,
       and is queued directly behind its write-back, which reserves the slot
       for it.
     - ``test=resources`` (slow data-array credits), pipeline model (fails
       without reserved slots, and when held fills keep slots)
     - passes in ``make test`` and in the bench check of sign-off
   * - R15
     - The scan ports are timed against shift clocks divided inside the top.
       The divider starts at the first ``clk`` edge after ``scan_mode``
       rises, which has no stated timing, so the phases can start one
       ``clk`` cycle (1 ns) later than the tester assumes. An input that
       changes up to 1.6 ns after the assumed edge is then shifted in wrong,
       while timing analysis, which knows the phase, passes.
     - medium
     - ``scan_clk_out[3:0]`` forwards the four shift clocks. The scan ports
       are timed against them, and the interface document describes them.
     - timing of the scan ports against ``scan_clk_out`` in the top's shift
       mode
     - ports, constraints and balancing built. The router's timing of the
       top's shift mode passes setup, and its hold misses are on the
       data-array ports, not the scan ports. The sign-off timing of the
       top's shift mode at FF did not finish
   * - R16
     - In shift mode a partition's ``clk`` and ``ring_clk`` pins carry the
       same phase through separate muxes and trees, each up to 150 ps from
       its slot. A chain link from a core flop to a ring flop, closed at the
       partition level with 8 ps hold uncertainty, can see 200 ps of skew
       that no timing run models, and the chain loses a bit. Partition hold
       and a zero-delay shift simulation both pass.
     - medium
     - Core and ring flops never share a chain. Chain 16 of each partition
       holds its ring flops, and every chain has head and tail registers on
       the clock of its own pin.
     - chain and phase description (one clock pin for each chain), chain
       check
     - built. In release 1.2 each chain of the chain description is on one
       clock pin, and the shift simulation of the stitched partition passes
       all 16 chains of that release
   * - R17
     - Store S0 opens entry E for sector X and a read waits on E's fill.
       Store S1 to X closes E and opens E2, whose fill is held behind E's
       write-back. A 32-byte store then fills E2 completely, so E2 is ready
       for write-back while E is still waiting for its fill. If E2 is written
       back first, the data array ends with E's older bytes over S1's.
     - high
     - An entry opened behind a closed entry counts as filled only when its
       own fill merges, even when stores have written all 32 bytes, and that
       fill is held until the closed entry's write-back has been sent. Its
       write-back therefore always follows the closed entry's. The cost is
       one data-array read that a 32-byte store would not need.
     - pipeline model (variant ``WB_ANY_ORDER`` fails on order), a directed
       bench case in ``test=ordering``
     - model and bench case pass. The bench case fails on an RTL copy
       that marks the new entry filled
   * - R18
     - A strip of 46 um cannot put the partitions on the top's track grids.
       At y = 46.000 um a partition is 28 nm off the 36 nm pitch, 16 nm off
       the 48 nm pitch and 48 nm off the 64 nm pitch; at 68.040 um (release
       1.1) it is on M2 but 24 nm off M4 and 8 nm off M6, so a chip's tracks
       over a partition miss the partition's own.
     - high
     - Partition origins on a step of the pitches' common multiple from the
       top's track origins, in x and in y (R23 gives the step in y), channels
       of 10.440, 11.016 or 11.592 um.
     - ``make targets-tracks`` on the final DEFs, per partition and layer,
       with release 1.1's placements and a copy with one partition moved
       8 nm as its bad inputs
     - passes: on the release 1.2 layout ``make targets-tracks`` finds all 48
       grids of the four partitions on the top's (``runs/release_1_2.rst``);
       ``make targets-bad`` rejects release 1.1's placements and the copy
       moved 8 nm
   * - R19
     - Queue SRAMs moved off the strip's centre break the request
       broadcast: from the western third the farthest bank is 450 to 600 um
       away, against the plan's repeated wire of at most 350 um, and a
       register on the way costs a cycle that the 12-cycle read hit does not
       have, with the RTL and the partitions frozen.
     - high
     - The queue SRAMs and their output registers stay at the centre; the
       eastern three are mirrored so that their pins face east, which
       shortens no path and lengthens none. Any floorplan that departs from
       the plan's gets a row here.
     - the request paths to ``u_bank0`` and ``u_bank3`` in the final
       timing of each trial (``runs/top_place_4.rst``), and the read-hit
       bench run of the function check
     - the queue SRAMs stay at the centre, the eastern three mirrored; the
       request paths of the final top have +43.2 ps over 289.8 um to
       ``u_bank0`` and +29.5 ps over 263.2 um to ``u_bank3`` in the
       router's timing, within the 350 um bound, and the bench check of
       sign-off passes with the 12-cycle read hit
       (``runs/release_1_2.rst``)
   * - R20
     - The top's abstract blocks M7 over the whole die, and in release 1.1
       the top's M6 strap pieces in the channels stand in the band rows, so
       a chip bus on M6 over ``u_bank1`` or ``u_bank2`` has no way in. A
       count of free tracks per partition passes while those tracks are
       unreachable.
     - high
     - The top keeps the partitions' band rows free on M6, V5 and V6 from
       the west die edge to the east, its channel straps between the band
       rows, and its abstract shows the bands open across the die. The band
       script counts only tracks free across the whole width.
     - ``make targets-m6-bands`` on the final top, failing on a copy with
       one strap piece in a channel; the abstract's own band check in the
       view stage
     - passes: 450 of 1,325 tracks over each partition free across the die
       on the release 1.2 layout; the script fails on release 1.1's top (0
       of 1,325) and on the copy with a strap piece in a channel; the
       abstract opens 15 bands with no top shape in them
   * - R21
     - The views listed for the new top had no netlist, DEF or database, so
       the new SPEF could be read with release 1.1's netlist, whose clock
       tree and hold buffers differ; the integration notes' insertion
       delays, port skew and data-array hold figures would stay 1.1's while
       the data-array inputs hold only about 25 ps beyond a zero minimum
       delay.
     - medium
     - ``make handoff`` writes the netlist, DEF and database as well;
       ``make check-views`` reads the netlist with its SPEF; the integration
       notes and the plan are written again from the release 1.2 run.
     - ``make check-views`` in fresh sessions, and the clean-checkout
       ``make signoff`` of release 1.2
     - ``make handoff`` writes them and ``make check-views`` reads them in
       fresh sessions in the release 1.2 run (``runs/release_1_2.rst``);
       the integration notes and the plan are written from that run
   * - R22
     - If ``make signoff`` stays on release 1.1 until the new top signs off,
       and the new top's best verdict is OPEN on the two tool rows, the
       clean-checkout run judges release 1.1 again. Making the keep-out
       before the grid also changes the routed top that the M6 band ECO of
       release 1.1 starts from, so that ECO would find no straps to cut.
     - medium
     - ``make signoff`` switches to the new top once its flow runs end to
       end. The ECO stage and its configuration leave main; release 1.1 is
       rebuilt from its release commit.
     - the clean-checkout ``make signoff`` of release 1.2
     - the clean-checkout ``make signoff`` of release 1.2 builds and signs
       off the new top (``runs/release_1_2.rst``); the ECO stage and its
       configuration are out of main, and release 1.1's top rebuilt from
       ``f22d7f9`` byte for byte
   * - R23
     - R18's step of 0.576 um holds the M1 to M6 pitches, but the router
       lays the rows and the M2 tracks from the die's origin, and the M2
       tracks in y are a pattern of 7 tracks that repeats every 0.27 um row.
       At the plan's 46.080 um the partitions' M2 grid is 90 nm off the
       top's in y.
     - medium
     - The step in y is 8.64 um, the common multiple of 0.576 and 0.27 um.
       The heights on it nearest the plan's are 43.20 and 51.84 um; 43.20 um
       overflowed, so the strip is 51.84 um and the plan's 46 um stays open.
     - ``make targets-tracks`` (M2 in y) on the final DEFs; the strip
       trials of ``runs/top_place_4.rst``
     - passes: ``make targets-tracks`` finds M2 in y on the top's grid for
       every partition at y = 51.84 um; the copy at 46.08 um printed
       ``u_bank1 M2 Y 90 nm off``; 43.20 um overflowed
       (``runs/top_place_4.rst``); the plan's 46 um stays open
   * - R24
     - Stores to new random sectors with partial masks arrive every cycle,
       the data arrays return each request credit in the cycle after the
       request and read data in the cycle after that, and responses are
       taken at once. With four request credits and a four-entry FIFO the
       credit loop of four cycles has no slack. The FIFO head waits in about
       15% of cycles (behind aged fills 5%, aged write-backs 7%, a full
       data-array request queue 3%), each wait returns its credit late, and
       the next request for that bank stalls dispatch for all four banks.
       ``noc_req_ready`` first falls 2,500 to 3,000 cycles in, and the rate
       is 0.976 to 0.980 a cycle (37.5 GB/s) on every seed. The workload
       traffic gives 0.98840 a cycle in ``test=workload`` and the store
       stream 0.98073 in ``test=stream``.
     - high
     - Eight request credits and an eight-entry request FIFO in each
       partition. The loop stays four cycles, so the head may wait four
       cycles while its bank takes a request every cycle.
     - ``test=workload,seed=1`` (30,000-cycle window), ``test=stream,seed=11``
       (store rate)
     - passes in ``make test``
   * - R25
     - Reads of random sectors arrive every cycle with distinct tags. A read
       reserved one of four response credits before B1 and held it until its
       answer left the top, so a read miss held it over the whole data-array
       round trip (about 21 cycles at the top with the seven-cycle array),
       and a partition answered four misses per round trip (16/21 = 0.76).
       The rate was 0.853 to 0.859 a cycle with the fastest array and 0.62
       with the seven-cycle array (0.76 with the banks in turn), and 0.38 at
       20 cycles. ``test=stream`` gives 0.65640 and 0.82580.
     - high
     - A read miss gives its response credit back in B2, and its answer
       takes one again when it enters B1 from the data-array response slot.
       A read that waits for a fill keeps its credit, and the pending-read
       table holds four, so four of the eight credits always return and the
       fills behind an answer need none. Eight response credits in each
       partition, and the top holds eight response slots of 276 bits for
       each, written straight from the partition's pins.
     - ``test=stream,seed=11`` (read rate with the seven-cycle array, fast
       read rate with the fastest array)
     - passes in ``make test``
   * - R26
     - A store with mask ``0x0F`` to a new sector whose word 0 has a
       single-bit error in the data array, whose fill the array holds. A
       ring write to CORRECTED follows, and the fill returns ``d`` core
       cycles after the ring edge E at which the node samples the frame's
       last data byte. CORRECTED, read 20 ring cycles later, is 0 for every
       ``d`` up to 29 to 31 and 1 from 32, where it must be 1 for every ``d``
       above 24. The clear went to the core only with the next counter
       request, up to three ring cycles later, and zeroed what the core had
       counted since the write. POISONED fails the same way. ``test=clear_drain``
       reads 0 in 17 of 64 cases of CORRECTED and 9 of POISONED.
     - high
     - Each clear flips a toggle of its own, which crosses to the core through
       a two-flop synchronizer, and the core clears the counter at its edge.
       The ring drops a snapshot whose request left before or with the clear,
       and a ring reset holds both counters at zero in the core.
     - ``test=clear_drain,seed=12`` (64 cases, ``d`` from 25 to 40 in every
       bank)
     - passes in ``make test``
   * - R27
     - 10 to 22 partial stores to new sectors of a bank, with the fills
       answered at once. 60 cycles later the data array returns each request
       credit 3,000 cycles after its request, and AGE_LIMIT is written to 1.
       OCCUPANCY counted only valid CAM entries, and an entry is freed when
       its write-back leaves B4, so it read 0 (32 to 38 times a run) while up
       to four write-backs waited in the data-array request queue. A core
       reset then lost them, and those sectors kept their old contents.
     - high
     - OCCUPANCY adds the write-backs whose entry is freed and whose request
       still waits in the data-array request queue, so it can reach
       ``ENTRIES`` + 4 (``ENTRIES`` + 13 with the stores of R28). HIGH_WATER
       still compares the valid CAM entries.
     - ``test=clear_drain,seed=12`` (drain)
     - passes in ``make test``
   * - R28
     - The data array of bank 0 answers reads at once but returns each
       request credit 3,000 cycles after the request. Twelve reads of new
       sectors of bank 0 are sent, eight leave on ``da0_req`` and four fill
       the data-array request queue. A store of all 32 bytes to a new sector
       of bank 0 follows and waits in the request FIFO, because its head
       needs a queue slot. No entry is valid and no write-back waits, so
       OCCUPANCY reads 0, and a core reset taken then, as the integration
       notes allow, drops the store. A copy of the testbench on ``9d3cc0d``
       shows it: OCCUPANCY reads 0 while the store is not in the array, and
       the store is lost, while the same run without the reads keeps it. A
       store for another bank held in the top's queue behind a bank stalled
       this way is not counted either.
     - high
     - OCCUPANCY also counts the stores that wait in the bank's request
       FIFO and the store in B2 (RTL commit ``2eb65db``), so it reads 0 only
       when the bank holds no store. The drain waits until QUEUE reads 0 and
       then until OCCUPANCY of every bank reads 0, which covers the stores
       held in the top's queue. HIGH_WATER still compares the valid CAM
       entries.
     - ``test=clear_drain,seed=12`` (a store held in the request FIFO behind
       reads that fill the data-array request queue, and twelve stores with
       one for bank 1 held in the top's queue behind them)
     - passes in ``make test``
   * - R29
     - The change adds 1,342 flops to the core domain of each partition
       (four request slots of 330 bits, pointers, the clear synchronizers
       and the waiting write-back count) and 4,468 to the top's own logic
       (four response slots of 276 bits and pointers for each partition, and
       the wider request credit counters).
       That is about 10,105 core flops in a partition's 15 core chains (674
       each) and about 10,769 in the top's 10 (1,077 each), against at most
       650. The scan ports of both levels kept their widths.
     - medium
     - 17 chains in a partition (16 core, one ring) and 19 in the top's own
       logic (18 core, one ring), each at most 650 flops (about 632 and
       605 a core chain from the RTL's flop counts).
       The top's ``scan_in`` and ``scan_out`` are 87 bits, bit ``17*i + j``
       for chain ``j`` of partition ``i`` and bits 68 to 86 for the top's own
       chains (commits ``2eb65db``, ``08aea6b``).
     - ``make targets-chains-bank``, ``make targets-chains-top``, the scan
       shift simulation of the rebuilt layout
     - passes on the release 1.5 layout: at most 632 flops a partition
       chain, 605 a top chain and 634 through the top's head and tail
       registers; SCAN PASS on 17 and 87 chains (``runs/release_1_5.rst``)
   * - R30
     - The 1,342 added flops of a partition are scan flops of 0.3645 um2
       (``SDFHx1``), 489 um2 more in the core of 13,616 um2 that the RTL
       freeze had sized for 50%. In that outline the placement stands at
       about 54%, against 50% within one outline step. ``ENTRIES`` is
       already at its lowest accepted value of 40, so the merge buffer cannot
       give the area back.
     - medium
     - The floorplan sizes the partition for 50% from its netlist again:
       core 172.800 x 86.400 um, die 174.960 x 88.560 um (15,494.5 um2),
       under the partition's die-area limit of 15,700 um2. The top widens its
       row to match (die 731.376 x 140.400 um, channels 10.512 um). In the
       larger core the memory row's halo cuts a row 0.03 um deep, and a row
       that a halo cuts ends with rail vias on one side only; each memory's
       clock buffer is kept on a row that spans the core
       (``memory_buffer_full_rows``), since one at such an open end read
       0.98% VDD drop against 0.8% in the first layout of this outline.
     - ``make targets-area-bank`` on the new placement, the die-area goals
       of both levels, the partition's ``ir`` check
     - passes on the release 1.5 layout, whose partition and outlines are
       release 1.4's: 50.03% at detailed placement
       (within 0.326 points), 53.0% final, dies 15,494.5 um2 and
       102,685 um2 within their goals, partition VDD drop 0.619%
       (``runs/release_1_4.rst``)
   * - R31
     - The top of the current RTL holds eight response slots of 276 bits for
       each partition under eight clock gates. Chains stitched by location
       cross between those gates' domains every few flops, and each crossing
       is a scan-in path between two gated branches: stitched so, the top
       needed 8,417 hold cells, 8.74% of its cell area, about 4,340 of them
       on the slots' scan inputs and about 1,360 on the NoC request inputs.
       Stitched by clock gate, a first layout met the target, but the top
       failed sign-off's port skew check with five port registers 93 ps
       after the mean at SS against 41.7 ps (``runs/scan_gate_1.rst``). On
       the placement of the larger partition the clock stage showed a cause:
       the queue SRAMs' clock buffers, moved 6 to 10 levels up the tree for
       the SRAMs' hold and left beside the SRAMs, hung long wires on the
       trunk nets and spread the ``clk`` port registers to -45.2 to +33.0 ps
       about their mean at SS, from -11.0 to +13.5 ps after the tree. The
       93 ps of the first layout was not traced on its own placement.
     - medium
     - The flow stitches each strip's flops by clock gate
       (``scan_group_by_gate``). A queue SRAM's clock buffer that moves up
       the tree moves beside the tree buffer it joins, so the wire to the
       SRAM hangs on its own output, and the clock stage reports the spread
       of each clock's port registers (``FIGURE port_register_spread``):
       -14.9 to +14.2 ps about the mean at SS on the same placement.
     - ``make targets-cells-top``, ``make hold-cells``, sign-off's
       ``clocks:port_skew``
     - passes on the release 1.5 layout: hold cells 5.549% of the top's
       cell area and 4.889% of the partition's, port skew 30.4 ps at SS
       against 41.7 ps (``runs/release_1_5.rst``)
