Cunner-WMB test plan
====================

The testbench drives ``wmb_top`` at its ports only, as the interface document
(``interface.rst``) describes them, and checks every read and every sector
that reaches the data arrays against a reference model written from that
document. It is written in SystemVerilog, runs in Verilator (``--binary
--timing``) and in the four-state simulator, and needs no DPI, no file output
and no access inside the design.

Testbench
---------

The design is instantiated once as ``dut`` in ``wmb_tb``. Around it you find
these parts:

=======================  =============================================================
Part                     What it does
=======================  =============================================================
reference model          A memory image of 288-bit coded sectors. Every store
                         accepted at the NoC port is applied in acceptance order,
                         word by word, as the section "Memory behaviour" states,
                         and each read takes its expected data and status from
                         the image at its acceptance. The code, the decoder and
                         the poison rule are the model's own
                         (``tb/wmb_ref_pkg.sv``).
data-array models        One per bank (``tb/wmb_array_model.sv``). Eight request
                         slots and four response slots as in the credit table,
                         requests taken and finished in order, a latency and a
                         credit-return delay that each test sets, a window in
                         which it returns no request credit at all, and an image
                         into which tests inject errors. The credit is returned
                         when a request finishes, or, where a test asks for it,
                         when it is taken. Read data can be held until a set
                         cycle. A write-back updates the image when it is taken,
                         and a read takes its data then.
NoC driver               Directed sequences and a random generator with a sector
                         pool, a read share and idle cycles, or with a sector not
                         touched before for every request. Store masks mix whole
                         sectors, whole words, single bytes, empty masks and
                         random bytes. Address bits 4 to 0, and the mask and data
                         of reads, are random.
NoC response side        Accepts responses with a set probability or holds
                         ``noc_rsp_ready`` low for a window.
ring master              Sends three-byte frames at ``ring_in_``, one at a time or
                         back to back with one idle cycle, and checks each frame
                         at ``ring_out_``.
watchdog                 Fails a run that passes its cycle limit, or that has
                         requests waiting and neither accepts a request nor
                         answers a read for 8,000 cycles.
final checks             After the traffic the age limits are set back to 8, the
                         bench waits for the data arrays to fall quiet for 16 x
                         the age limit plus 300 cycles, compares every touched sector
                         of the four array images with the reference image (check
                         bits included), and reads OCCUPANCY of every bank, which
                         must be 0. Every read must have been answered once.
=======================  =============================================================

The clock period is taken from ``+period_ns`` (0.8333 ns when it is absent)
and ``ring_clk`` runs at 10 ns, off the core clock's edges. Inputs change just
after a rising edge and outputs are sampled at the edge. ``scan_in`` is held
at 0, and ``scan_mode`` and ``scan_en`` too, except in the last section of
``test=core_reset``, which checks the forwarded shift clocks with both resets
asserted, and in ``test=shift``.

``test=shift`` runs ``clk`` at the shift mode's period, 1.0 ns, from
``+shift_period_ns`` (1.0 ns when it is absent), because the sign-off command
passes the functional period in ``+period_ns``. It gives the activity of the
shift workload for power.

Checks in every run
-------------------

These hold in every run but ``test=shift``, whatever it drives:

- A read returns the data and status that the reference image gives at its
  acceptance. Its tag must belong to an outstanding read, so a second answer
  or an answer to a dropped read fails.
- ``noc_rsp_valid``, tag, data and status stay unchanged until accepted.
- Each write-back must equal one state that the accepted stores gave its
  sector. A write-back that loses or tears stores fails when it is sent, with
  the message "matches no state".
- Write-backs of one sector must reach its data array in the order of the
  states they carry. A write-back that carries an older state than the
  sector's previous write-back fails with the message "write-back order of
  sector", and the final checks fail again on the count of such write-backs.
  This is the check for two entries of one sector written back in the wrong
  order (R17).
- A data-array request is sent only with a request credit, goes to the port
  of its sector's bank, and ``da_rsp_credit`` never returns more slots than
  the array has used.
- While ``rst_n`` is asserted and in the two synchronizer cycles after it,
  ``noc_req_ready``, every ``da<k>_req_valid`` and every ``da<k>_rsp_credit``
  is 0 at every rising edge, the first edge after an asynchronous assertion
  included. A request is held at the NoC port through each reset, so a
  transfer accepted in reset would show, and is then offered in the first
  cycle after the reset ends.
- While ``ring_rst_n`` is asserted, ``ring_out_valid`` is 0. A frame leaves
  ``ring_out_`` exactly six ring cycles after it entered, whole, and only if
  it was sent and not dropped by a ring reset.
- Outside reset no valid, ready or credit output is unknown, and
  ``scan_clk_out`` is 0 in functional mode.

Every error line names the section of the run in which it was found, in
brackets after the cycle (for example ``ERROR cycle 18022 [R17]: ...``). A
section that serves a finding of the design review is named after it, so a
failure in such a section points to the finding.

At start-up the reference model is checked against hand-worked values: the
columns of the parity-check matrix, check bits of single bits and of all ones
(``0xD8``), correction of a data bit and a check bit, the poison rule, folds
and the bank hash.

Runs
----

Each run is one set of plusargs (``+test=NAME +seed=N``). ``make test`` runs
them all in Verilator and ``make test-four-state`` in the four-state simulator.

========================  ===================================================  ===================
Run                       Drives and checks                                    Covers
========================  ===================================================  ===================
test=workload,seed=1      Stores at full rate with ``noc_req_valid`` held      R6, power activity
                          high, random masks, random sectors from a pool of
                          2,048 across the banks, 10% reads, array latency 6.
                          Throughput is measured over 30,000 cycles after
                          4,000 cycles of warm-up.
test=read_hit,seed=2      A read of a filled entry in each bank with no other  R1, R4, latency
                          traffic, both after a whole-sector store and after
                          a fill. Two to nine back-to-back stores into one
                          sector, stores alternating between two sectors of
                          one bank, and store-read pairs, on filled and
                          unfilled entries. Reads one, two and three cycles
                          behind a store, on an absent, an unfilled and a
                          filled entry, with idle cycles or requests to other
                          sectors of the same bank or of another bank between
                          them, and a store right behind the read. A read
                          swept from 1 to 48 cycles behind a store miss
                          across its fill merge, half of them with another
                          store behind the read.
test=ordering,seed=3      A store stream with 15% reads to six sectors a bank  R2, R3, R13, R17
                          at a high-water mark of 3, then to 90 sectors of
                          bank 0 at the default mark. Store, read, store to
                          one sector with a 60-cycle fill, in eight patterns.
                          Three reads waiting on one unfilled entry and a
                          store swept from 0 to 64 cycles behind them in
                          steps of one cycle. Reads and stores alternating on
                          an unfilled entry, and eleven reads waiting on one
                          fill. The R17 sequence in 24 variants. Four sectors
                          of one bank reopened at once, in 16 rounds with
                          fill latencies of 40 to 115 cycles and credit
                          delays of 0 to 45 cycles.
test=resources,seed=4     Twelve store misses and 34 reads in one bank with    R5, R14
                          100-cycle fills, so that its pending-read table
                          fills, for each bank in turn. 150 store misses to
                          bank 1 with a 60-cycle credit return, so that the
                          buffer fills (OCCUPANCY is read and printed). The
                          NoC response port held low for 600 cycles, then
                          ready 25% of cycles. The R14 sequence. Random
                          latencies, credit delays and response backpressure.
test=ecc,seed=5           Read misses of every single-bit error and of every   R7, counters
                          double error whose syndrome is ``P`` (29 pairs,
                          counted by the bench), each in every word of every
                          bank, and random double errors. Fills of 40 sectors
                          with single, double and ``P`` errors, after which
                          CORRECTED and POISONED of each bank must equal the
                          words that the bench injected, and read 0 after a
                          write. Poisoned words held in 28 entries of every
                          bank at once, stored over partially, read, then
                          stored over whole before their write-back. Poisoned
                          words written back, then a full-word store over
                          each (the written-back image must hold ``code(data)
                          ^ P``). Last, fills of 1,040 sectors a bank whose
                          four words carry single errors and of 1,040 whose
                          four words carry double errors, after which
                          CORRECTED and POISONED of each bank must read
                          4,160.
test=core_reset,seed=6    Non-default HIGH_WATER, AGE_LIMIT and SCRATCH.       R8, R9, scan clocks
                          Fills that correct errors, then random traffic with
                          30-cycle fills and write-backs in flight. A core
                          reset alone in mid-traffic, during which ring
                          frames to nodes 0 and 1 must pass unchanged, then
                          stores and reads to the resident sectors in the
                          first cycles after it. The reference image is taken
                          again from the data arrays. Configuration kept and
                          counters 0 after it. A second core reset with
                          responses held off and reads in flight. Then 40
                          cycles in scan mode with both resets asserted: each
                          ``scan_clk_out`` bit must have a period of four
                          ``clk`` cycles, half of it high, and rise one
                          ``clk`` cycle after the bit below it, and all four
                          must be 0 again once ``scan_mode`` falls. Last, 24
                          core resets of 11 cycles, each just after a bank
                          counted errors, with a read of CORRECTED or
                          POISONED right after each, which must read 0.
test=ring,seed=7          Every register of nodes 0 to 4 at reset, writes and  ring, R8
                          read-backs, every writable bit read back in both
                          polarities, writes to read-only registers, reads of
                          registers 3 to 7 of node 0 and 6 and 7 of the banks
                          (claimed, data not judged), frames to nodes 5 to 7
                          and frames already done pass unchanged, frames back
                          to back. OCCUPANCY against the stores and
                          write-backs counted by the bench at a high-water
                          mark of 10. HIGH_WATER stepped through one high bit
                          and 4 (``0x0024`` to ``0x8004``) while every bank
                          holds 12 or more filled entries at AGE_LIMIT
                          ``0xFFFF``, with no write-back allowed. Age limit
                          lowered under idle entries. Every entry of every
                          bank written back by age at an age limit of 16,
                          below the high-water mark: never before 256 cycles
                          after its last store, and within 612 cycles, in two
                          rounds whose sectors differ in bits 0 to 27. QUEUE
                          while a bank is stalled. A ring reset alone in
                          mid-traffic with a frame in flight and a frame sent
                          during the reset, then a frame in the first ring
                          cycle after it. Registers return to their defaults
                          and the core loses nothing.
test=random,seed=8        Six rounds of random traffic over pools of 8 to 64   all
test=random,seed=9        sectors, random array latencies, credit delays,
                          high-water marks, age limits, response backpressure
                          and injected single errors.
test=shift,seed=10        The ring reset released and the core reset held,     shift clocks, power
                          then ``scan_mode`` and ``scan_en`` set at 200 ns     activity in shift
                          and new random data on every ``scan_in`` bit each
                          cycle for 6,000 cycles of 1.0 ns, with the NoC and
                          ring inputs idle and ``ring_clk`` running. The RTL
                          has no chains, so no output that depends on them is
                          judged: the port checks and the data array models
                          stand down. The four phases at ``scan_clk_out``
                          must keep their order and rate throughout.
test=stream,seed=11       Requests at full rate with ``noc_req_valid`` held    sustained rate
                          high, each to a sector not touched before. Partial
                          stores with the fastest data arrays, then reads
                          with the workload's arrays, then reads with the
                          fastest arrays. Each is measured over 30,000
                          cycles after 4,000 of warm-up, the last over
                          10,000 after 2,000.
test=clear_drain,seed=12  A ring write to CORRECTED and to POISONED while a    counters, OCCUPANCY
                          fill with an error is held, in 64 cases each. Two
                          drains with write-backs waiting for late request
                          credits, and two with whole-sector stores held
                          behind reads of bank 0, each ended by a core
                          reset.
========================  ===================================================  ===================

Design review findings
----------------------

R1 to R17 are the findings of the design review (``design_review.rst``). The
bench covers those that concern function. R10 to R12 are layout and timing
findings, and R15 and R16 concern scan timing and chain structure, so timing
runs and the scan shift simulation cover them, not this bench. The section is
the name that error lines of the run carry.

=======  ===============  ========  ========================================================
Finding  Run              Section   What fails the run
=======  ===============  ========  ========================================================
R1       test=read_hit    R1        a read one to three cycles behind a store that misses
                                    the store's bytes
R2       test=ordering    R2        a write-back that loses a store in flight, or a store
                                    that lands in a closed entry
R3       test=ordering    R3        a waiting read answered with a later store's bytes, or
                                    a held fill that is lost (the run hangs)
R4       test=read_hit    R4        a read timed across a fill merge that is never answered
                                    (watchdog) or answered wrongly
R5       test=resources   R5        a lost or wrong answer with the pending-read table full,
                                    the buffer full or responses held off, or a hang
R6       test=workload    R6        a cycle of the 30,000-cycle window in which
                                    ``noc_req_ready`` is 0 (figure ``throughput_gbps``)
R7       test=ecc         R7        a double error with syndrome ``P`` read as clean, or a
                                    full-word store over poison that reads or writes back
                                    differently before and after the write-back
R8       test=core_reset  R8        a stale entry that answers or is written back after a
         test=ring                  core reset or a ring reset alone
R9       test=core_reset  R9        a port active in reset, a credit out of step after it,
                                    or a request in the first cycle after reset that is lost
                                    or answered wrongly
R13      test=ordering    R13       any of two to eleven reads waiting on one fill answered
                                    with a store accepted after it, or fewer than 8 of the 65
                                    swept stores accepted within 8 cycles of the fill data
R14      test=resources   R14       a write-back, fill or read lost while every data array
                                    keeps all eight request credits, a sector of the
                                    section that differs from the reference once the data
                                    arrays are quiet, or a section in which no data array
                                    ran out of credits or the NoC port never stalled
R17      test=ordering    R17       a write-back out of order for its sector, a sector of
                                    the section that differs from the reference, or fewer
                                    than 12 of the 24 variants with the whole-sector store
                                    accepted before the closed entry's fill returned, or
                                    with the sector written back twice or more
=======  ===============  ========  ========================================================

The R13 section sends a partial store, three reads, and after 0 to 64 idle
cycles a second partial store, a read and a third store to one sector, with a
40-cycle fill. For each of the 65 steps it compares the cycle in which the
second store was accepted with the cycle in which the data array returned the
fill, so the run shows that stores met the fill merge.

The R14 section first sends 120 store misses and 60 reads at a high-water mark
of 4 while every data array returns request credits 150 cycles late. Then
every data array withholds all its request credits for 900 cycles, while 80
stores and 20 reads arrive. Four in five of the stores are whole-sector
stores, so entries reach the high-water mark without fills and their
write-backs find no credit. After the section the bench waits until the data
arrays are quiet and compares every sector that the section touched with the
reference image.

The R17 section sets the high-water mark and the age limit of every bank to 1,
so that every filled entry is written back at once. In each of 24 variants,
store S1 with a partial mask opens entry E for a fresh sector X, a read of X
waits on E's fill, store S2 closes E and opens E2, and after 0 to 3 idle
cycles a 32-byte store fills E2 completely. S2 is partial, or whole-sector in
one group of variants. Other groups add a second waiting read, a read and a
store behind the 32-byte store (which close E2 in turn), a whole-sector store
to another sector of the bank, and request credits returned 40 cycles late.
Fills take 60 to 100 cycles. A write-back of E2 before E fails the order
check, and the section ends by comparing its 28 sectors with the reference
image.

Sustained rate and register cases
---------------------------------

These cases hold the block to rules that a short run does not reach: one
sector a cycle, sustained, whatever the sequence of sectors and the data
array's speed, a clear of an error counter taken by the core in time, the
drain of the merge buffers before a core reset, error counts past 4,096,
counters read right at the end of a core reset, and high-water marks of one
high bit. A window or sweep that fails prints its error line and the run
carries on, so that every case of the run is measured. The run then ends with
``BENCH FAIL``.

=================  ================  ==============  ==============================================
Case               Run               Section         What fails the run
=================  ================  ==============  ==============================================
workload traffic   test=workload     R6              a cycle of the 30,000-cycle window in which
                                                     ``noc_req_ready`` is 0
stores             test=stream       store rate      the same, for partial stores to new sectors
                                                     with the fastest data arrays
reads              test=stream       read rate       the same, for reads of new sectors with the
                                                     workload's data arrays
fast reads         test=stream       fast read rate  the same over 10,000 cycles, for reads of new
                                                     sectors with the fastest data arrays
counter clear      test=clear_drain  counter clear   CORRECTED or POISONED other than 1 in any of
                                                     its 64 cases
high counts        test=ecc          counters        CORRECTED or POISONED of a bank other than
                                                     4,160 after its 8,320 counted words
counters after a   test=core_reset   R9              CORRECTED or POISONED other than 0 in any of
short core reset                                     the 24 reads, or a read that the node passes
high-water bits    test=ring         ring            a write-back at any of the 11 marks of one
                                                     high bit and 4
drain              test=clear_drain  drain           OCCUPANCY 0 while a sector stored to the bank
                                                     has not been written on ``da<k>_req``, or a
                                                     stored sector missing from its data array after
                                                     the core reset
held stores        test=clear_drain  drain           the same, for stores held behind reads of bank
                                                     0, or a stall that does not hold them, or QUEUE
                                                     0 at its first read with 12 stores held
=================  ================  ==============  ==============================================

The fastest data array returns the request credit in the cycle after the
request and read data in the cycle after that. The workload's array returns
read data and the credit seven cycles after the request. Each window follows
a warm-up of 4,000 cycles (2,000 for the fast reads), in which the 64-entry
request queue fills if dispatch loses cycles, so the window sees the sustained
rate and not the queue's slack.

In the counter clear, every bank holds the fill of a store with mask ``0x0F``
to a new sector whose word 0 has a single-bit error (CORRECTED) or a double
error (POISONED). The bench writes the counter of every bank, 0 to 3 ring
cycles after the fills were requested. Let E be the ring edge at which the
bank's node samples the frame's last data byte: the design takes the fill at
the d-th rising edge of ``clk`` after E, and the counter is read 20 ring cycles
later. The node stores the write one ring cycle (12 core cycles) after E, the
core takes it within 8 core cycles, and a fill is counted within 4 cycles of
its arrival, so the counter must read 1 for every d above 24. Each counter is
swept over d from 25 to 40 in all four banks. The ring clock is not a whole
multiple of ``clk``, so its edges also fall at a different point of the core
cycle from one case to the next.

A core reset clears the error counters, which then read 0 (interface,
*Resets*). The short resets test this right at the end of a reset. Before each,
the bank under test fills a new sector with a single-bit error in word 0 and a
double error in word 1, so both counters count. Let e be a ring edge: rst_n
falls 5.5 ns after e and rises 9.5 ns later, so the core domain is in reset
over exactly one ring edge and leaves it at most 17 ns after e. The read
reaches the node at edge e + 5, more than three ring cycles after that, where
the node must claim it and the counter must read 0. Each counter of each bank
takes three resets, with e at ring edges of each residue modulo 3 (counted from
the start of the run). The bank takes a new counter sample every three ring
cycles, so in one of the three resets the last sample from before the reset
arrives just as the node sees the reset, and a bank that lets that sample
through shows the old count at e + 5.

A high-water mark of one high bit and 4 (``0x2004``, say) is far above the 40
to 64 entries of a bank, so entries below it leave only by age, and a mark
that loses its high bit on the way to the core becomes 4. Each mark is held
for 60 cycles after it is written, with AGE_LIMIT at ``0xFFFF``, and any
write-back fails the case.

The drain follows the integration notes. The bench reads QUEUE until it reads
0, waits 20 ring cycles so that no OCCUPANCY sample predates the empty queue,
and then reads OCCUPANCY of every bank until each has read 0. At that read
every sector stored to the bank must have reached its data array, as the bench
sees at ``da<k>_req``. Once every bank has read 0 the core is held in reset
for five cycles, after which every sector must hold its stores in the data
array.

In the first two drains the bench sends partial stores to new sectors, first
12 in bank 1, then 10, 14, 18 and 22 in banks 0 to 3, and the data arrays
answer the fills at once. 60 cycles later every request credit comes back
3,000 cycles after its request, and AGE_LIMIT of those banks is written to 1.

In the last two, the data array of bank 0 answers reads at once but returns
each request credit 3,000 cycles after its request. Twelve reads of new
sectors of bank 0 stall it. Eight are sent on ``da0_req`` and four fill the
data-array request queue, so no further request leaves the bank's request
FIFO. Whole-sector stores to new sectors of bank 0 follow, one in the first
drain and 12 in the second, where the four that find the request FIFO full
wait in the top's queue with a store for bank 1 behind them. The drain starts
20 cycles after the last store is accepted, and the case fails unless exactly
eight reads have then been sent and no store written. In the second drain
QUEUE must read more than 0 at its first read. With ``+drain_without_queue``
the bench skips the QUEUE reads, and the second drain then fails, because
bank 1 reads 0 while its store waits in the top's queue. On the RTL of
``9d3cc0d``, whose OCCUPANCY does not count the stores in the request FIFO,
the first drain fails. Bank 0 reads 0 while its store waits, and the core
reset loses it.

On the RTL of release 1.2 three runs fail, and the other nine pass:

================  ==============  ===================================================
Run               Case            Result on the release 1.2 RTL
================  ==============  ===================================================
test=workload     workload        0.98840 a cycle (37.96 GB/s), ``noc_req_ready`` 0
                                  in 348 cycles
test=stream       stores          0.98073 a cycle (37.66 GB/s), 578 cycles
test=stream       reads           0.65640 a cycle (25.21 GB/s), 10,308 cycles
test=stream       fast reads      0.82580 a cycle (31.71 GB/s), 1,742 cycles
test=clear_drain  counter clear   CORRECTED 0 in 17 of 64 cases and POISONED in 9,
                                  at d from 25 to 33
test=clear_drain  drain           bank 1 reads 0 with 4 write-backs not sent, which
                                  the core reset loses; banks 0 and 2 read 0 with
                                  2 each not sent
test=clear_drain  held stores     bank 0 reads 0 with its one held store not
                                  written, which the core reset loses
================  ==============  ===================================================

Figures
-------

=========================  ================  ===========================================
Figure                     Run               Definition
=========================  ================  ===========================================
throughput_gbps            test=workload     32 bytes times the requests accepted in the
                                             window, over the window's cycles times
                                             ``+period_ns``
store_throughput_gbps      test=stream       the same, for the stores
read_throughput_gbps       test=stream       the same, for the reads with the
                                             workload's data arrays
fast_read_throughput_gbps  test=stream       the same, for the reads with the fastest
                                             data arrays
read_hit_cycles            test=read_hit     worst of eight read hits: rising edge at
                                             which ``noc_rsp_valid`` is first seen,
                                             less the edge at which the read was
                                             accepted
cycles                     every run         core cycles of the run
=========================  ================  ===========================================

The interface allows a read hit at most 12 cycles, and the run fails above
that. A throughput window fails if ``noc_req_ready`` is 0 in any of its
cycles, since the block must take one sector a cycle (38.4 GB/s) while
``noc_req_valid`` is held high and responses are taken at once. The top's
sign-off holds ``throughput_gbps`` and ``read_throughput_gbps`` to at least
38.4 (``bench_throughput_gbps`` and ``bench_read_throughput_gbps``).

Four-state reset simulation
---------------------------

``make reset-sim`` runs ``tb/wmb_reset_tb.sv`` in the four-state simulator
on the RTL of ``wmb_top``, with the file list of ``design.json``. Every
register and memory of the design starts unknown. Both resets are asserted
from time 0 and held for 24 ``clk`` cycles and several ``ring_clk`` cycles,
then released mid-cycle. ``noc_req_valid``, ``noc_rsp_ready``, every
``da<k>_req_credit`` and ``da<k>_rsp_valid`` and ``ring_in_valid`` are held
at known values, and every data input (addresses, data, masks, tags and
``scan_in``) is unknown. From the third ``clk`` edge after the release,
when the synchronizers have released the core, the bench samples these 15
control outputs at every edge of their clock for 400 cycles:

- ``noc_req_ready`` and ``noc_rsp_valid``,
- ``da0_req_valid`` to ``da3_req_valid`` and ``da0_rsp_credit`` to
  ``da3_rsp_credit``,
- ``scan_clk_out[3:0]``,
- ``ring_out_valid``, on ``ring_clk``.

It prints ``FIGURE reset_unknown_controls N``, the number of these outputs
that were unknown at any sampled edge, and the run passes only with 0, with
every edge sampled and a last line ``RESET SIM PASS``. The make target fails
when an input file or the simulator is missing, when the simulator exits
with an error, and when that line is absent.

The plusargs ``+skip_core_reset`` and ``+skip_ring_reset`` leave one reset
deasserted from time 0, and ``RESET_SIM_ARGS`` passes them to the target.
Without the core reset, ten of the outputs stay unknown and the target fails,
which shows that the check sees a missing reset. Without the ring reset the
run still passes, because the ring's valid bits are a pipeline that
``ring_in_valid`` clears within six ring cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Run
     - reset_unknown_controls
     - Result
   * - ``make reset-sim``
     - 0
     - pass
   * - ``make reset-sim RESET_SIM_ARGS=+skip_core_reset``
     - 10
     - fail

Coverage and mutants
--------------------

Sign-off measures the coverage of the RTL and the mutants that the runs catch,
once for each level. The figures below come from the whole sign-off runs of
the release (``runs/release_1.rst``, commit ``c28e800``). The partition is
tested where it stands in the top, so a mutant of ``wmb_bank`` acts in all
four partitions, while the top's run draws its mutants from the whole design,
one instance at a time.

=========  ============  ============  ==================  ==================  ==========
Level      Lines         Branches      Mutants, all        Mutants, control    Ten runs
=========  ============  ============  ==================  ==================  ==========
wmb_bank   100% of 712   99.1% of 224  27 of 30 (90%)      18 of 20 (90%)      11.8 s
wmb_top    100% of 935   99.4% of 310  27 of 30 (90%)      19 of 20 (95%)      12.6 s
=========  ============  ============  ==================  ==================  ==========

The bars are 90% of lines and of branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. The last column is the simulation time of the
ten runs as sign-off reports it, against its limit of 40 seconds. No
coverage exclusion is used. The two branches left at both levels are the
saturation of the CORRECTED and POISONED counters, which needs 65,536
counted words, far more than a short run reaches.

The mutant check alone (``--only mutants``), on the RTL of release 1.3 with the
current bench, gives:

=========  ===============  ================  ==============================
Level      Mutants, all     Mutants, control  Survivors
=========  ===============  ================  ==============================
wmb_bank   28 of 30 (93%)   18 of 20 (90%)    CAM entry 27 clock gate,
                                              write-back number bit 1, CAM
                                              entry 12 clock gate, age-limit
                                              toggle compare
wmb_top    28 of 30 (93%)   19 of 20 (95%)    fold stage 4 clock gate and
                                              ``counter_request`` of
                                              ``u_bank3``, core-ready
                                              synchronizer of ``u_bank1``
=========  ===============  ================  ==============================

One more mutant of the top's draw was proved to change no output and was
replaced.

Each survivor was traced in the RTL, and ``counter_request`` also in the
mutated netlist. None of them can be caught at the ports:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Mutant
     - Level
     - Why no run catches it
   * - enable of the state clock gate of CAM entries 12 and 27 stuck at 1
       (``wmb_clock_gate.sv:14``)
     - bank
     - The state registers load only under their own selects, and the gate
       already opens for each of them (``may_update``). A clock that never
       stops adds only ticks of the age count of a free entry, which the
       entry's allocation clears.
   * - reset term ``~rst_n_sync`` of the clock gate of fold stage 4 stuck at
       1, in ``u_bank3``
     - top
     - Stage 4 then loads the store data and mask of B3 in every cycle, not
       only after a store. B4 uses them only for a store, which always
       follows the load by one cycle, because B3 and B4 do not stall. A fill
       merges the fill data under the entry's mask, and a write-back masks
       the store bytes out.
   * - bit 1 of the write-back number inverted (``wmb_bank_control.sv:457``)
     - bank
     - The number of a write-back becomes the count of write-backs before it
       plus twice the cycle's parity, modulo 4. A write-back waits for its
       data from B2 to B5, three cycles, and any two numbers given within
       three cycles still differ, so each data sector reaches its own queue
       entry.
   * - toggle compare inverted for ``age_limit`` (``wmb_bank_status.sv:99``)
     - bank
     - The core then copies the ring's age limit in every cycle but the one
       after each toggle edge, so it takes a new value two cycles sooner.
       Only the hold time of the crossing changes, which a zero-delay
       simulation cannot see.
   * - ``counter_request`` inverted in ``wmb_bank_ring_registers``
       (``wmb_bank_ring_registers.sv:96``)
     - top
     - In the mutated netlist the inverted output also feeds the register's
       own hold path, so the request changes in ring cycles without an
       answer too. The core takes a snapshot at each change it sees and the
       ring takes one at each answer. In a zero-delay simulation every
       snapshot is whole at the edge at which the ring takes it, so the
       counters still read as the runs expect. What is lost is the
       snapshot's stability across the crossing, which only timing can
       show.
   * - core-ready synchronizer stuck at 1 where ``visible_occupancy`` is
       cleared (``wmb_bank_ring_registers.sv:109``)
     - top
     - The clear is lost only in ring cycles in which the node sees its
       core in reset and passes every frame. A counter answer in that time
       still writes 0. A reset too short to hold an answer leaves the last
       sample from before the reset readable until the next answer, three
       ring cycles at most, and OCCUPANCY is a sample that can be up to 16
       ring cycles old, so no read can tell.

Limits of the testbench
-----------------------

A run sees only the ports, so it cannot tell which internal race a sequence
reached. The directed sweeps cover each timing of a collision that the plan
names, and each section prints how long the NoC port stalled, how many cycles
a data array held all eight requests, and how many write-backs left within 12
cycles of a store to their sector, so that you can see the pressure it
reached.

The bench judges CORRECTED and POISONED after fills and after core resets.
It prints CORRECTED after six corrected read misses without judging it. It
takes each counter of each bank to 4,160, so bits 13 to 15 and the saturation
of the counters are never reached. A read within 16 ring cycles of a write to
CORRECTED or POISONED is not judged, because the interface allows it a sample
from before the clear. The RTL reads 0 there at once, but the bench does not
hold it to that, so a design that kept showing the old count until its next
sample would pass. It does not shift data
through the scan chains, which the scan shift simulation does, and it does
not judge the timing of the scan ports (R15) or the chain structure (R16).
Apart from the counter clear, it tests a ring write to a register in use only
for the memory image, since the interface leaves free which requests see the
new value.

Every test runs from the one initial block of ``wmb_tb``. The two-state
simulator's compiler copies out a loop whose count is a constant, pass by
pass, with every task the loop calls, and the tests' loops so made that block
one C++ function of about 384,000 lines, whose compile took from 4 to 35
minutes in earlier builds, depending on the machine's load, and 30 minutes
15 s when measured again beside the new build. Each loop count in the bench is now written ``times(n)``, which adds
a variable that is always 0, so every loop stays whole: the function has
about 92,000 lines, and ``make test`` compiles the bench in 54 to 60 s and
runs the twelve runs in about 29 s. Every test's log, apart from the simulator's own lines, is
the same as before the change, line for line (the same ten runs with the
constant counts, built with loop copying turned off).
