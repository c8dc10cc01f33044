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
                         credit-return delay that each test sets, and an image
                         into which tests inject errors. A write-back updates the
                         image when it is taken, and a read takes its data then.
NoC driver               Directed sequences and a random generator with a sector
                         pool, a read share and idle cycles. Store masks mix whole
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
                         bench waits for the data arrays to fall quiet for the
                         age limit plus 300 cycles, compares every touched sector
                         of the four array images with the reference image (check
                         bits included), and reads OCCUPANCY of every bank, which
                         must be 0. Every read must have been answered once.
=======================  =============================================================

The clock period is taken from ``+period_ns`` (0.8333 ns when it is absent)
and ``ring_clk`` runs at 10 ns, off the core clock's edges. Inputs change just
after a rising edge and outputs are sampled at the edge. ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0.

Checks in every run
-------------------

These hold in every run, whatever it drives:

- A read returns the data and status that the reference image gives at its
  acceptance. Its tag must belong to an outstanding read, so a second answer
  or an answer to a dropped read fails.
- ``noc_rsp_valid``, tag, data and status stay unchanged until accepted.
- Each write-back must equal one state that the accepted stores gave its
  sector, never older than the state of that sector's previous write-back. A
  write-back that loses, tears or reorders stores fails when it is sent.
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
  ``scan_clk_out`` is 0.

At start-up the reference model is checked against hand-worked values: the
columns of the parity-check matrix, check bits of single bits and of all ones
(``0xD8``), correction of a data bit and a check bit, the poison rule, folds
and the bank hash.

Runs
----

Each run is one set of plusargs (``+test=NAME +seed=N``). ``make test`` runs
them all in Verilator and ``make test-poppy`` in the four-state simulator.

=======================  ===================================================  ===================
Run                      Drives and checks                                    Covers
=======================  ===================================================  ===================
test=workload,seed=1     Stores at full rate with ``noc_req_valid`` held      R6, power activity
                         high, random masks, random sectors from a pool of
                         2,048 across the banks, 10% reads, array latency 6.
                         Throughput is measured over 4,000 cycles after
                         800 cycles of warm-up.
test=read_hit,seed=2     A read of a filled entry in each bank with no other  R1, R4, latency
                         traffic, both after a whole-sector store and after a
                         fill. Two to nine back-to-back stores into one
                         sector, stores alternating between two sectors of
                         one bank, and store-read pairs, on filled and
                         unfilled entries. Reads one, two and three cycles
                         behind a store, on an absent, an unfilled and a
                         filled entry, with idle cycles or requests to other
                         sectors of the same bank or of another bank between
                         them, and a store right behind the read. A read
                         swept from 1 to 48 cycles behind a store miss across
                         its fill merge, half of them with another store
                         behind the read.
test=ordering,seed=3     A store stream with 15% reads to six sectors a bank  R2, R3, R13
                         at a high-water mark of 3, then to 90 sectors of
                         bank 0 at the default mark. Store, read, store to
                         one sector with a 60-cycle fill, in eight patterns
                         (gaps, a whole-sector second store, chains of four,
                         two reads in between). Three reads waiting on one
                         unfilled entry and a store swept from 0 to 64 cycles
                         behind them across the fill. Reads and stores
                         alternating on an unfilled entry, and eleven reads
                         waiting on one fill.
test=resources,seed=4    Twelve store misses and 34 reads in bank 0 with      R5, R14
                         100-cycle fills, so the pending-read table fills.
                         150 store misses to bank 1 with a 60-cycle credit
                         return, so the buffer fills (OCCUPANCY is read and
                         printed). The NoC response port held low for 600
                         cycles, then ready 25% of cycles. 150-cycle credit
                         return in every bank at a high-water mark of 4.
                         Random latencies, credit delays and response
                         backpressure.
test=ecc,seed=5          Read misses of every single-bit error, every double  R7, counters
                         error whose syndrome is ``P`` (29 pairs, counted by
                         the bench) and random double errors. Fills of 40
                         sectors with single, double and ``P`` errors, after
                         which CORRECTED and POISONED of each bank must equal
                         the words that the bench injected, and read 0 after
                         a write. A full-word store over a poisoned word
                         before its write-back, and after it (the written-back
                         image must hold ``code(data) ^ P``).
test=core_reset,seed=6   Non-default HIGH_WATER, AGE_LIMIT and SCRATCH. Fills  R8, R9
                         that correct errors, then random traffic with
                         30-cycle fills and write-backs in flight. A core reset
                         alone in mid-traffic, during which ring frames to
                         nodes 0 and 1 must pass unchanged, then stores and
                         reads to the resident sectors in the first cycles
                         after it. The reference image is taken again from
                         the data arrays. Configuration kept and counters 0
                         after it. A second core reset with responses held off
                         and reads in flight.
test=ring,seed=7         Every register of nodes 0 to 4 at reset, writes and  ring, R8
                         read-backs, writes to read-only registers, frames to
                         nodes 5 to 7 and frames already done pass unchanged,
                         frames back to back. OCCUPANCY against the stores and
                         write-backs counted by the bench at a high-water mark
                         of 10. QUEUE while a bank is stalled. A ring reset
                         alone in mid-traffic with a frame in flight and a
                         frame sent during the reset, then a frame in the
                         first ring cycle after it. Registers return to their
                         defaults and the core loses nothing.
test=random,seed=8       Six rounds of random traffic over pools of 8 to 64   all
test=random,seed=9       sectors, random array latencies, credit delays,
                         high-water marks, age limits, response backpressure
                         and injected single errors.
=======================  ===================================================  ===================

R1 to R14 are the findings in the design review (``design_review.rst``).

Figures
-------

======================  =====================  ================================================
Figure                  Run                    Definition
======================  =====================  ================================================
throughput_gbps         test=workload          32 bytes times the requests accepted in the
                                               window, over the window's cycles times
                                               ``+period_ns``
read_hit_cycles         test=read_hit          worst of eight read hits: rising edge at which
                                               ``noc_rsp_valid`` is first seen, less the edge
                                               at which the read was accepted
cycles                  every run              core cycles of the run
======================  =====================  ================================================

The interface allows a read hit at most 12 cycles, and the run fails above
that. The throughput target of 38.4 GB/s is a sign-off goal and is not
checked by the bench.

Limits of the testbench
-----------------------

A run sees only the ports, so it cannot tell which internal race a sequence
reached. The directed sweeps cover each timing of a collision that the plan
names, and each section prints how long the NoC port stalled, how many cycles
a data array held all eight requests, and how many write-backs left within 12
cycles of a store to their sector, so that you can see the pressure it
reached.

The bench does not judge whether a read miss that corrects a word counts in
CORRECTED, which the interface leaves open, and it does not reach the
saturation of the error counters. It tests a ring write to a register in use
only for the memory image, since the interface leaves free which requests see
the new value.
