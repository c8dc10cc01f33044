Cunner-WMB design review
========================

The plan was reviewed against the Cunner-WMB block implementation
specification before design work started. Each finding below was shown with a
concrete failing case, and the plan (``plan.rst``) and the interface document
(``interface.rst``) carry its fix. R1 to R12 come from the first review, R13
to R16 from a later reading of the plan against the specification, and R17
from the pipeline model.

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
     - A four-entry request FIFO and four credits in each bank, which cover
       the four-cycle credit loop. The credit reset values are stated.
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
       set 16 in each partition (15 core, one ring) and 11 in the top.
     - chain check in CI on the stitched netlist
     - passes: 15 chains of 585 flops and one of 122 in each partition,
       10 of at most 630 and one of 80 in the top (chain script,
       floorplan check in CI)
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
     - Core and ring flops never share a chain. Chain 13 of each partition
       holds its ring flops, and every chain has head and tail registers on
       the clock of its own pin.
     - chain and phase description (one clock pin for each chain), chain
       check
     - built. Each chain of the chain description is on one clock pin,
       and the shift simulation of the stitched partition passes all 16
       chains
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
