Cunner-WMB plan
===============

Cunner-WMB is the partial-write merge engine of one L2 slice. It accepts one
32-byte sector request a cycle from the NoC at 1.2 GHz, which is 38.4 GB/s and
matches the HBM3E pseudo-channel behind the slice. It keeps each 64-bit word
under a (72,64) SEC-DED code, folds masked stores into whole sectors, and
writes the sectors back to the L2 data array with correct check bits.

The block is built in ASAP7 as two hardened levels. ``wmb_bank`` is placed
four times, as ``u_bank0`` to ``u_bank3``, and ``wmb_top`` holds the four
partitions and the logic that they share. Together they come to about 115,000
placed cells and 26 SRAMs. The names of levels, instances, clocks, modes and
port prefixes used here are the ones in the sign-off limits, so you must not
change them.

This document is the specification of the design, its floorplan and its
clocking, with the derivation of the main sizes. What you see at the ports and
ring registers is specified in the interface document (``interface.rst``).

Data flow
---------

A request enters ``wmb_top`` at the NoC port in the middle of the south edge.
The top writes it into its request queue, computes its bank from the sector
address, and sends the head of the queue on one request bus that all four
partitions see. Only the partition whose ``req_valid`` is set takes it.

In the partition, the sector is looked up in the CAM. A store that misses
allocates a merge entry and, unless it writes all 32 bytes, fetches the old
sector from the data array. The returned sector is checked and corrected by
the syndrome unit and merged under the written-byte mask. Stores that hit fold
into their entry. Entries are written back to the data array as whole coded
sectors. A read that hits a filled entry is answered from the merge buffer, and
a read that misses is sent to the data array and answered through the
syndrome unit. Responses go south to the top, which merges them onto the NoC
response port.

The request address is a byte address. A request covers the aligned sector
``addr[33:5]`` and ignores ``addr[4:0]``. Stores are posted. Reads carry a tag
and are answered in any order between tags.

Units
-----

========  ===================  ==========================================================
Level     Unit                 Function
========  ===================  ==========================================================
wmb_top   ingress              NoC request registers, ``noc_req_ready`` from free queue entries
wmb_top   request queue        64 entries in six SRAMs, in arrival order, bank number kept per entry
wmb_top   dispatch             bank hash, request credits for each bank, the broadcast request bus
wmb_top   response merge       a merge stage for banks 0 and 1, one for banks 2 and 3, a centre arbiter, the NoC response register
wmb_top   ring node 0          top registers and the ring path to the partitions
wmb_top   test control         shift clock divider, clock muxes, scan head and tail registers
wmb_bank  input                south-edge request registers, eight-entry request FIFO, request credits
wmb_bank  sector CAM           ``ENTRIES`` sector addresses with state and age, lookup against entries and operations in flight
wmb_bank  merge buffer         five SRAMs and their port arbitration
wmb_bank  syndrome unit        syndrome, single-bit correction, double-error detection and poison
wmb_bank  fold unit            byte merge and incremental check bits, with the one-cycle bypass
wmb_bank  read forwarding      buffer hits, pending-read table, response register and credits
wmb_bank  data-array ports     ordered request queue, request and response credits, outstanding-read FIFO
wmb_bank  ring nodes 1 to 4    configuration registers and error counters
========  ===================  ==========================================================

``ENTRIES`` is the sizing parameter of the partition. It is 64 as planned and
may be set from 40 to 64. You set it after the first synthesis, so that a
partition comes nearest 25,000 cells. The merge buffer SRAMs stay 64 deep
whatever ``ENTRIES`` is.

Code
----

Each word carries eight check bits of a Hsiao (72,64) code, so a sector is
288 bits on the data-array bus. The parity-check matrix, the poison pattern
``P`` and the status of each syndrome are given in the interface document,
section *Sector code*.

A word with an uncorrectable error is poisoned by setting its check bits to
``code(data) ^ P``, where ``data`` is the word as received. Its syndrome is
then exactly ``P``, which always decodes as uncorrectable. A store into a
filled entry updates the check bits incrementally, as ``check_old ^
code(data_old ^ data_new)``, so a partial store keeps the poison. A store that
writes all eight bytes of a word sets that word's check bits to
``code(data_new)`` and clears its poison, filled entry or not. A store that
writes all 32 bytes of a new entry therefore needs no fill. The per-word poison
flags in the CAM change only together with the check bits.

Bank pipeline
-------------

SRAM outputs go straight into registers, and SRAM inputs are driven from
registers. Each partition port is driven by a register or goes straight into
one, so no path crosses a partition boundary through logic. The exceptions
are few and deliberate, and apply to the top's NoC ports too.

======================================  ===================================================================
Port                                    Logic at the port, and why
======================================  ===================================================================
``da_req_valid``, ``da_rsp_credit``     AND with a small synchronized core reset, so that nothing reaches
                                        the data array from the edge at which ``rst_n`` asserts
``noc_req_ready``                       AND with the top's synchronized core reset, for the same reason
``noc_rsp_ready``                       into the response valid and slot enables, because a valid and
                                        ready sender must act on ready at the same edge
``ring_in_valid``, ``ring_in_data``     into the ring node's decode, because each node adds exactly one
                                        ``ring_clk`` cycle at 10 ns
``ring_node_id``, ``scan_mode``,        static in each mode, or reset inputs into their synchronizers
``scan_en``, ``rst_n``, ``ring_rst_n``
======================================  ===================================================================

The reset ANDs take their reset from a second ``wmb_reset_sync`` of low
fanout, which is kept out of scan like the other reset synchronizers.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
B0     input registers at the south edge, then the request FIFO (bypassed when empty)
B1     one operation enters, CAM compare against valid entries and the operations in B2 to B4, hit index registered
B2     SRAM read of the entry, allocation and data-array requests decided
B3     SRAM output registers
B4     fold or fill merge through the bypass mux, SRAM write registers, response register
=====  ==========================================================================

Nothing stalls from B1 on. The resources that an operation may need are
therefore reserved before it enters B1, and a reservation that the lookup
shows to be unneeded is released in B2.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - Operation
     - Source
     - Reserved before B1
     - Work
   * - store
     - FIFO head
     - a free entry and a data-array request slot
     - folds into its entry, or allocates one and requests a fill
   * - read
     - FIFO head
     - a pending-read slot, a response credit and a data-array request slot
     - answered at B4, waits in the pending-read table, or is sent to the data array and gives its response credit back in B2
   * - fill merge
     - syndrome unit
     - nothing (the store that allocated the entry held the slot)
     - merges the corrected sector under the unwritten bytes and answers the first pending read
   * - read-miss answer
     - syndrome unit
     - a response credit, taken as it enters B1
     - loads the response register
   * - pending-read answer
     - pending-read table
     - nothing (the read holds its credit)
     - reads the filled entry through the bypass and loads the response register
   * - write-back
     - write-back selection
     - one data-array request slot, or two when a fill is held behind the entry
     - reads the entry through the bypass and queues the sector

The request FIFO has eight entries, one for each request credit that the top
holds for the bank. A credit is returned when a request leaves the FIFO for
B1.

Priority in B1
~~~~~~~~~~~~~~

One operation enters B1 a cycle, in this order:

1. Pending-read answers. After a fill merge enters B1, one answer follows in
   each of the next cycles for every further read waiting on that entry. The
   fill merge itself answers the first of them.
2. A fill merge, read-miss answer or write-back that has waited four cycles.
3. The FIFO head, once the resources it may need are reserved.
4. Any other waiting fill merge, read-miss answer or write-back.

The order between operations of one class is free. A read-miss answer enters
only with a response credit. While an answer that has waited four cycles
lacks one, the FIFO head waits as well, so that new reads cannot take the
credits that come back.

The pending-read table has four slots, so a fill is followed by at most three
answers. A waiting read keeps its response credit, so at most four of the
eight credits are held by reads that wait for a fill, and the other four
always come back once the top has passed their responses on. The fill that
answers the waiting reads needs no credit, so it never waits for them, even
behind a read-miss answer in the data-array response slots.

Lookup
~~~~~~

B1 compares the sector against the valid entries and against the operations
in B2 to B4, fill merges included. The outcome is acted on in B2, and a closed
entry counts as no entry.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Request
     - Entry found
     - Action
   * - store
     - none
     - allocate an entry and request a fill, unless all 32 bytes are written
   * - store
     - open and filled
     - fold at B4
   * - store
     - open, unfilled, no pending reads
     - fold the bytes and the written-byte mask at B4, and let the fill merge later under the unwritten bytes
   * - store
     - open, unfilled, with pending reads
     - close the entry and allocate a new one, whose fill is held until the closed entry's write-back is queued
   * - read
     - none
     - read miss, so request the sector from the data array and answer through the syndrome unit
   * - read
     - filled, or with its fill merge in B2 to B4
     - hit, answered at B4 through the bypass
   * - read
     - open and unfilled
     - take a pending-read slot and wait for the fill

A store that finds only a closed entry therefore allocates a new one. It
entered B1 after the closed entry's write-back, so its fill leaves behind that
write-back. A read that finds only a closed entry is a miss, and its request
leaves behind the write-back too, so the array answers it with the written
sector.

Fold and bypass
~~~~~~~~~~~~~~~

The fold is the one loop that cannot be pipelined. An operation whose entry
was updated in the cycle before takes the data and check bits from the fold
output register through the bypass mux, in the same cycle. Each older
operation on the same entry that is still between B2 and the SRAM write is
bypassed the same way, newest first. Read hits, write-backs, fill merges and
pending-read answers all read through this bypass, so each of them sees all
older stores.

The depth of the bypass follows from the stage table. An operation reads the
SRAM at the end of B2 and writes it one cycle after B4, and a read at the same
edge as a write returns the old word. The operations that were in B4 one, two
and three cycles earlier have not yet reached the SRAM, so the bypass holds
three fold results.

Fills and pending reads
~~~~~~~~~~~~~~~~~~~~~~~

Fills and read misses from the data array pass through the syndrome unit in
two registered stages (syndrome, then correction and poison) and then enter
B1. The response path holds four sectors between the ``da_rsp_`` port and B1
(the input register, the two syndrome stages and one waiting register). It
may hold them while B1 is busy or, for a read-miss answer, while no response
credit is free, and the responses behind it wait in order. It returns a
data-array response credit when a response enters B1.

A read that meets an unfilled entry waits in the pending-read table. The fill
merge answers the first waiting read at B4, and the pending-read answers of
the next cycles answer the others, so each read sees exactly the stores that
came before it. Because these answers take B1 ahead of all else, no store can
fold into the entry between the fill and the last answer.

A store that meets an unfilled entry with pending reads closes that entry and
opens a new one, because the waiting reads must not see it. A closed entry is
written back as soon as it is filled.

Write-backs
~~~~~~~~~~~

An entry is written back when it is filled and the occupancy has reached the
high-water mark (ring register ``HIGH_WATER``) or the entry has aged past
eight epochs. An epoch is 2 x ``AGE_LIMIT`` core cycles (one cycle for 0),
counted on a tick that all entries share, and a store to the entry sets its
age to 0. An entry is therefore chosen 16 to 18 x ``AGE_LIMIT`` core cycles
after its last store. It keeps its age when ``AGE_LIMIT`` changes, so an
idle entry is chosen at most nine epochs of the new limit later. The
write-back is an operation from B1, so it reads the entry through the bypass
and carries all stores that entered B1 before it. The entry is closed for
lookups from the cycle the write-back enters B1, and it is freed when the
write-back leaves B4.

An entry opened behind a closed, unfilled entry is not chosen for write-back
until the closed entry's write-back has been queued, even when stores have
written all of it. Otherwise the older sector would reach the array last and
overwrite the newer one.

Data-array request queue
~~~~~~~~~~~~~~~~~~~~~~~~

Requests to the data array leave from one ordered queue, one a cycle whenever
a request credit is available. A store, a read or a write-back enters B1 only
with a slot of this queue reserved, and the slot takes its place at the tail
of the queue in that cycle. The request is written into its slot when it is
decided (in B2, or in B4 for the sector of a write-back), and a slot that the
lookup shows to be unneeded is taken out. Requests therefore leave in the
order in which their operations entered B1, and a read miss can never pass
the write-back of its sector. Write-backs keep their 288-bit sector in the
queue, because the entry is freed when the write-back leaves B4.

A fill that is held for a closed entry keeps no slot while it waits. The
write-back that it waits for reserves two slots when it enters B1, and the
held fill takes the second, directly behind it. Held fills can thus not take
all slots from the write-backs that they wait for. The depth of the
queue is set with the bank RTL and counts in the flop total of the
partition.

Memories
--------

Each of the 26 memories is the kit's ``fakeregfile_64x64`` (1R1W, 64 words of
64 bits, bit write mask, 8.36 x 28 um, all signal pins on the west edge on
M4), used through the wrapper ``wmb_sram_64x64``. The simulation model in
``macros/`` is written for the project, because the kit's model has other
ports. A read of the word being written in the same cycle returns the old
word, and the design does not rely on it. Both SRAM clocks are the level's
core clock, and in shift mode ``scan_mode`` holds the SRAMs idle.

========  =====  ==================================================
Level     SRAMs  Contents of one row
========  =====  ==================================================
wmb_top   4      data words 0 to 3
wmb_top   1      byte mask, tag, store flag and bank number
wmb_top   1      sector address
wmb_bank  4      data words 0 to 3
wmb_bank  1      check bits of the four words and the written-byte mask
========  =====  ==================================================

Entry state (valid, filled, closed, age and per-word poison) is kept in
registers in the CAM.

Floorplan
---------

The four partitions sit in a row along the north edge of the die, bank 0 in
the west, with 10 um channels between them. The top strip runs below them
across the whole width, and the NoC ports are placed in the middle of its
south edge. The six queue SRAMs stand at the centre of the strip, between the
two halves of the dispatch and response logic.

From release 1.2 the SRAM row is two halves back to back: the western three
SRAMs have their pins on their western edge, the eastern three are mirrored
so that theirs face east, and a 6 um gap between the halves holds the
``clk`` and ``ring_clk`` ports, so that the clock trees start between the
halves and not across the row. The NoC pins take the middle 230 um of the
south edge, none under an SRAM, and a corridor of 2.70 um under the row
carries their wires to the logic beside it. Each partition's origin stands
on the step where all its track grids fall on the top's: 0.576 um in x, the
common multiple of the 36, 48 and 64 nm pitches of M1 to M6, and 8.64 um in
y, where the M2 track pattern of 7 tracks a 0.27 um row joins them
(design review R18 and R23). The partitions stand at x = 0, 177.408,
354.816 and 532.224 um and y = 51.84 um, with channels of 10.440 um.

Each partition is twice as wide as it is tall. Its ``da_`` pins are on the
north edge, flush with the die's north edge, and all its other pins are on
the south edge. The five SRAMs stand in one row across the middle of the
partition, each with a logic channel of at least 10 um on its pin side. The
request registers and the CAM lie along the south edge, the syndrome unit and
the data-array port logic along the north edge. The 288-bit buses run south
to north on M5 and M3, because M6 runs east to west in this kit.

Partitions route on M1 to M6 and the top on M1 to M7. The chip keeps one third
of the M6 tracks over each partition for its own fill and eviction buses
between the NoC and the data array. You keep that third free as horizontal
bands between the M6 power straps, and the partition's abstract shows no
obstruction there. Over a partition 76.4 um tall that is about 400 of its
1,194 M6 tracks.

The partitions' power grid has M2 rails and M5 and M6 straps, with the supply
pins on M6. M5 straps cross the SRAMs' M4 supply stripes. The top adds M7
straps every 5.4 um that land on the partitions' M6 pins, and an M8 and M9 mesh fed from
bumps on a 50 um grid. The first bump is 25 um from the die's south-west
corner, and VDD and VSS alternate as a checkerboard. The M9 pairs run under
the bump columns. M8 carries no signal, so its pairs repeat every 10 um, with
one pair under each bump row: with pairs only under the rows, the top's
shift-mode drop was 1.41% at 90 mW, which scaled to the functional power
would have missed the top's share (``runs/top_route_3.rst``). In the strip
the M5 pairs repeat every 1.35 um and reach the queue SRAMs' edges, and over
the SRAMs they are 0.216 um wide and repeat every 1.08 um: the functional
drop of 3.01% had sat at the clock buffers at the ends of the 10 um rows
between the SRAMs, which one M5 pair at most fed through the 0.018 um rails,
and under the M7 pitch of 10.8 um some SRAMs had no M7 strap over them. With
M5 pairs every 2.7 um the drop was still 1.69% there (``runs/top_route_4.rst``).

The top's core grid lays no M6 strap over the partitions. In releases 1.0
and 1.1 it did: the M6 keep-out over them was made only after the grid, so
the grid generator laid its M6 pairs across the chip's bands, and release
1.1 took them off by a metal-only ECO. From release 1.2 ``flow/top_grid.tcl``
makes the keep-out first: M6 over each partition, and each band row of the
partitions widened by the M6 spacing from the west die edge to the east, so
that the band is free across the three channels and both margins. The top's
M6 pairs stand on the partitions' own M6 supply rows, so that in the channels
they lie between the band rows. The M7 straps land on the partitions' M6
supply pins through V6 and so are tied together over each partition by the
partition's own M6 straps, and above by the M8 pairs every 10 um.

The partitions' M6 track grid falls on the top's, so the bands hold the
same tracks on both: 15 bands of 30 tracks, 450 of the 1,325 tracks over
each partition (34.0%), each free across the whole die
(``make targets-m6-bands``). The top's abstract shows the bands open from
the west die edge to the east and fails if a top shape stands in one.

Clocks, modes and resets
------------------------

=========================  =====  ==========  =============================================
Clock                      Mode   Period      Source
=========================  =====  ==========  =============================================
clk                        func   0.8333 ns   port ``clk``
ring_clk                   func   10 ns       port ``ring_clk``, asynchronous to ``clk``
clk                        shift  1.0 ns      port ``clk``
shift_clk0 to shift_clk3   shift  4.0 ns      divider in the top, rising 0, 1, 2 and 3 ns after a ``clk`` edge
=========================  =====  ==========  =============================================

The two modes are ``func`` and ``shift``. In shift mode ``scan_mode`` and
``scan_en`` are 1, and ``ring_clk`` is not used by the logic.

Shift clocks
~~~~~~~~~~~~

A two-flop Johnson counter on ``clk`` makes the four phases. Its flops ``q0``
and ``q1`` have a synchronous reset while ``scan_mode`` is 0, and then run as
``q0 <= ~q1`` and ``q1 <= q0``. The phases are ``shift_clk0 = q0``,
``shift_clk1 = q1``, ``shift_clk2 = ~q0`` and ``shift_clk3 = ~q1``. Each leaves
the counter through a ``wmb_clock_buffer`` instance, and its generated clock
is defined on that buffer's output.

============================  ====  ====  ==================
``clk`` edge with scan_mode   q0    q1    phase that rises
============================  ====  ====  ==================
held in reset                 0     0     none
1                             1     0     shift_clk0
2                             1     1     shift_clk1
3                             0     1     shift_clk2
4                             0     0     shift_clk3
5                             1     0     shift_clk0
============================  ====  ====  ==================

Note that ``shift_clk2`` and ``shift_clk3`` are 1 while the counter is held,
and their first edge after ``scan_mode`` rises is a falling one.

Clock muxes
~~~~~~~~~~~

A ``wmb_clock_mux`` selects between the functional clock and the shift clock,
with ``scan_mode`` as its select. There are ten of them in the top.

======================  ==============  ==============
Mux drives              func input      shift input
======================  ==============  ==============
``u_bank<i>.clk``       clk             shift_clk<i>
``u_bank<i>.ring_clk``  ring_clk        shift_clk<i>
top core flops          clk             shift_clk0
top ring flops          ring_clk        shift_clk0
======================  ==============  ==============

In shift mode both clock pins of partition ``i`` therefore carry
``shift_clk<i>``. At the partition level, both clock ports are 4.0 ns clocks
of one phase in shift mode. The select is static in each mode, so the AND-OR
cell in the wrapper does not glitch in operation.

The slot of partition ``i`` is ``i`` ns after the edge of ``shift_clk0`` at
the top's registers. The top balances the four phase nets so that each
register of a partition sees its edge within 150 ps of its slot. The core and
ring flops of one partition are reached through separate muxes and trees, so
their edges may differ by up to 2 x 150 ps. In functional mode the top's
clock tree delivers each partition's ``clk`` pin early by that partition's
insertion delay, so that its registers and the top's see the same edge.

Forwarded shift clocks
~~~~~~~~~~~~~~~~~~~~~~

``scan_clk_out[3:0]`` forwards the four phases to the tester, because the
counter starts at the first ``clk`` edge after ``scan_mode`` rises, which the
tester cannot know. The scan ports of each chain are timed against the
forwarded copy of its phase. The forwarded copies must be 0 in functional
mode. The counter is held at ``q0 = q1 = 0`` there, which makes phases 2 and
3 equal to 1, so the forwarded copies are gated with ``scan_mode``.

Resets
~~~~~~

Each level has two reset inputs, ``rst_n`` for the core domain and
``ring_rst_n`` for the ring domain. Both assert asynchronously and are
released through a two-flop ``wmb_reset_sync`` on their own clock in each
level. All other flops have a synchronous reset, so that they can be scan
flops. ``wmb_clock_gate`` passes the clock while the level's synchronized
reset is asserted, so that a synchronous reset reaches gated registers.

While ``rst_n`` is asserted and until its synchronizer releases, no port of
the core domain accepts a transfer and no data-array request is sent. The
ring node passes ring frames unchanged while its core is in reset, as a
two-flop synchronizer on ``ring_clk`` sees it. A ring reset alone returns
the configuration to its defaults, clears the error counts and leaves the
core running. A core reset alone drops the requests in the top's queue, the
stores in the merge buffers and the unanswered reads. The visible effects of
each reset are listed in the interface document, section *Resets*.

The top and the partitions synchronize the same ``rst_n`` separately, so
their releases can differ by one cycle. The first request reaches a partition
at least four cycles after the top leaves reset (the queue is in between), so
the partition is always out of reset when it arrives. The data array's side
of the ``da_`` ports is reset by the same core reset and leaves reset no
later than the partition.

Test
----

Every flop is a scan flop except the two divider flops, the reset
synchronizer flops, and the scan head and tail registers of the top. The flow
swaps flops to ``SDFHx1_ASAP7_75t_R`` after the floorplan and stitches the
chains after a first global placement, by location within strips, with the
flops of one clock gate after each other (design review R31). ``SDFHx1`` has only a QN
output, so chains invert. Clock gates are ``ICGx1`` behind ``wmb_clock_gate``,
with the test enable on ``scan_en``. In the RTL, ``scan_in`` is not read and
``scan_out`` is tied to 0.

A partition has 17 chains (16 core, one ring) and the top's own logic has 19
(18 core, one ring), each at most 650 flops long (*Scan chains*). The top's
``scan_in`` and ``scan_out`` are 87 bits wide.

===============================  ==================================  ===============
Top scan bit                     Chain                               Shift clock
===============================  ==================================  ===============
``17*i + j``, j from 0 to 15     chain ``j`` of ``u_bank<i>``, core  shift_clk<i>
``17*i + 16``                    chain 16 of ``u_bank<i>``, ring     shift_clk<i>
68 to 85                         top core chains 0 to 17             shift_clk0
86                               top ring chain                      shift_clk0
===============================  ==================================  ===============

With ``i`` from 0 to 3 the partitions take bits 0 to 67, and the ring chains
are bits 16, 33, 50, 67 and 86.

Chains 0 to 15 of a partition hold only flops clocked from its ``clk`` pin,
and chain 16 only flops clocked from its ``ring_clk`` pin. Core and ring
flops never share a chain, because the two pins are driven through separate
muxes and trees in the top and their edges may differ by up to 300 ps in
shift mode. A link from one to the other would see that skew, which neither
level's timing models, and could lose a bit. The top's core and ring flops
are kept apart for the same reason.

Each partition chain has a head and a tail register in the top strip. The
head register takes ``scan_in[17*i+j]`` and drives ``u_bank<i>.scan_in[j]``.
The tail register takes ``u_bank<i>.scan_out[j]`` and drives
``scan_out[17*i+j]``. Both are plain flops, never swapped to scan flops, and
are clocked by the mux output that drives the partition pin of that chain
(``clk`` for chains 0 to 15, ``ring_clk`` for chain 16). Each path from a
top scan port into a partition chain, and back out, thus starts and ends at a
register on that chain's phase in the top, and the scan ports are timed
against that phase. From the tester's side each partition chain is two bits
longer than inside the partition.

A chain never leaves its level or its phase, so none needs a lockup latch.
One that had to cross phases would get a ``DLLx1`` latch. The chain and phase
description, which is a hand-off view, lists each chain with its level,
phase, scan ports, length, flop order and polarity, and the flops left out of
scan with their reason.

Main sizes
----------

Partition outline
~~~~~~~~~~~~~~~~~

The partition core is sized for 50% utilization, counting cells, tap cells and
SRAMs over the core area. Until the first placement, the estimates below
stand in for the placed area.

==========================  =================================  ==========
Content                     Estimate                           Area, um2
==========================  =================================  ==========
scan flops                  8,000 at 0.38 um2                  3,040
other cells                 17,000 at 0.09 um2                 1,530
SRAMs                       5 at 8.36 x 28 um                  1,170
tap cells                   8 a row in 283 rows, 0.029 um2     66
total                                                          5,806
==========================  =================================  ==========

With ``A`` the placed area of cells and taps plus the SRAM area, and the
partition twice as wide as tall, the core is::

    core area = A / 0.50
    H = sqrt(core area / 2)    rounded up to whole rows of 0.270 um
    W = 2 * H                  rounded up to whole sites of 0.054 um

From the estimate, ``H`` is 283 rows (76.41 um) and ``W`` is 152.82 um, which
gives 49.7% utilization. When the first placement reports its area, put it
into ``A`` and fix the outline from it. If the floorplan keeps a margin
between the die and the core, add it on each side. The five SRAMs with their
10 um channels take 92 um of the 152.8 um width.

The partition of the current RTL is sized from its own netlist in the same
way (design review R30). The floorplan counts 5,947.5 um2 of cells with the
flops taken as scan flops and 1,170.4 um2 of SRAMs, multiplies the cells by
the placement growth of 1.044 and adds the taps, which gives a core of
172.800 x 86.400 um (320 rows, 14,929.9 um2) and a die of 174.960 x 88.560 um
(15,494.5 um2), under the partition's die-area limit of 15,700 um2.

In the release 1.4 layout (``runs/release_1_4.rst``) the placed partition
holds 7,469.4 um2 of cells, taps and SRAMs (6,227.5, 71.5 and 1,170.4 um2),
50.03% of the core, within one outline step (0.326 points) of the
specification's 50% (``make targets-area-bank``). That is the flow's
``FIGURE utilization_pct`` line in ``detail_place.log``, which divides the
same sum by the core area as the floorplan check does. After the clock tree,
the hold buffers and routing the partition stands at 53.0% (6,673.4 um2 of
cells, ``final.log``).

Top outline
~~~~~~~~~~~

The die is four partitions and three 10 um channels wide, and one partition
plus the strip tall. From the estimate that is 4 x 152.82 + 3 x 10 = 641.3 um
by 76.41 + 46 = 122.4 um. The channels stay within the 12 um limit.

As built, with the partition at 166.968 x 84.780 um up to release 1.3 and
at 174.960 x 88.560 um from release 1.4:

=======================  ======================  ======================  ======================
Outline                  Release 1.1             Releases 1.2, 1.3       Release 1.4
=======================  ======================  ======================  ======================
die                      700.920 x 152.820 um    699.192 x 136.620 um    731.376 x 140.400 um
die area                 107,115 um2             95,524 um2              102,685 um2
strip height             68.04 um                51.84 um                51.84 um
channels                 11.016 um               10.440 um               10.512 um
partition origins, x     0, 177.984, ...         0, 177.408, 354.816,    0, 185.472, 370.944,
                                                 532.224 um              556.416 um
partition origins, y     68.04 um                51.84 um                51.84 um
tracks on the top's      M1 to M6 in x, M1 to    M1 to M6, x and y       M1 to M6, x and y
                         M3 in y
=======================  ======================  ======================  ======================


The strip is sized by its wiring, not by its cells. Its 15,000 cells at the
partition's mean cell area (0.18 um2) come to about 2,700 um2 and its six
SRAMs to 1,400 um2, about 14% of the 29,500 um2 of the strip. In release 1.2
the strip's cells and taps fill 11.2% of its core outside the partitions and
SRAMs (4,016 of 35,696 um2). The response buffers for eight responses a
partition, their offer select registers and the wider request credit
counters add 4,596 scan flops, at least 1,675 um2, which gives about 15.9%.
In the release 1.5 layout (``runs/release_1_5.rst``) the top's 33,237
cells take 6,288.3 um2, and with the taps they fill 17.3% of the strip's
37,424.5 um2 of core outside the partitions and SRAMs (6,467.9 um2,
``final.log``). At detailed placement, before the clock tree and the hold
buffers, they fill 15.2% (5,692.0 um2). The hold buffers are 5.6% of the
top's cell area in the flow's final report, under the specification's 8%.

Strip height
~~~~~~~~~~~~

At the centre line, each half of the strip carries the request bus (332 wires,
330 shared bits and a valid for each of its two banks), one merged response
bus (278 wires), and the credits and ring, about 630 wires in all.

The six queue SRAMs at the centre block M1 to M4, so over them only M6 runs
east to west. At the M6 pitch of 64 nm the 28 um of SRAM height holds 437
tracks, of which about 264 (60%) are free for signals. That leaves about 370
wires for a band beside the SRAM row. In that band M4 (48 nm pitch,
20.8 tracks per um) and M6 (15.6 tracks per um) run east to west. At the same
60% free share they give 22 free tracks per micron, so the band is
370 / 22 = 17 um.

The strip is therefore 28 + 17 = 45 um of wiring, and is planned at 46 um,
which keeps about one micron (22 tracks) in hand. The first global route of
the top checks it at the SRAM row.

The layout needs more. The first global routes overflowed by about 5,000
tracks over the SRAM row, because the four response buffers were pulled to
the centre (see *Read-hit latency*). With the half merge output registers,
the SRAM row on the die's south edge, rows kept free under the partitions'
pin edges and M6 kept free over the partitions, a 46.4 um strip still left
656 tracks of overflow, 567 of them in the band above the SRAM row, and
strips of 48 to 64 um left 2 to 64 tracks where the NoC pins escaped past
the east SRAMs, whose pins then all faced west. Releases 1.0 and 1.1 were
built with a strip of 68.04 um (``runs/top_place_2.rst``,
``runs/top_place_3.rst``).

Release 1.2 turns the eastern SRAMs' pins east, keeps the NoC pins out from
under the row with a corridor below it, starts the clock trees in a gap
between the two halves and holds back more of M2 and less of M6 and M7 in
global routing. The strip must also stand on the 8.64 um step of the track
grids, which the plan's 46 um does not: the heights on it nearest are 43.20
and 51.84 um. At 43.20 um the band above the row is 15 um, and the adopted
floorplan overflowed by 1,594 tracks after the clock tree. At 51.84 um the
global route after the tree left 12 tracks and detailed routing ended with
no violation, so the strip is 51.84 um and the die 699.192 x 136.620 um,
10.8% smaller than release 1.1's. The trials are in ``runs/top_place_4.rst``.
The plan's 46 um stays open.

Scan chains
~~~~~~~~~~~

Each level has one ring chain and as many core chains as keep every chain
within the limit of 650 flops, planned at 600. The number was fixed at the
first synthesis and may only rise, and any rise changes the width of the
top's ``scan_in`` and ``scan_out``. In release 1.2 a partition has 15 core
chains of 584 or 585 flops and a ring chain of 122, and the top's own logic
10 core chains of 630 or 631 and a ring chain of 80.

Against release 1.2 the current RTL adds core flops to both levels and
leaves the ring domains as they were:

=============================================  ========  =========
Added registers                                Level     Flops
=============================================  ========  =========
four request FIFO slots of 330 bits            wmb_bank  1,320
FIFO pointers, slot number in B2, credit bit   wmb_bank  13
clear synchronizers and their edge registers   wmb_bank  6
count of waiting write-backs                   wmb_bank  3
four response slots of 276 bits, four banks    wmb_top   4,416
response slot pointers, four banks             wmb_top   48
request credit counters, one bit a bank        wmb_top   4
response offer select, four copies of 8 bits,  wmb_top   128
four buffers
=============================================  ========  =========

That gives about 8,763 + 1,342 = 10,105 core flops in a partition and
6,301 + 4,596 = 10,897 in the top. The 15 and 10 core chains of release 1.2
would hold about 674 and 1,090 flops each, over the limit (design review
R29). A partition has 16 core chains of about 632 flops and the top's own
logic 18 of about 605, both above the planned 600 and within the limit. A
partition chain then has about 18 flops in hand, and a partition can take up
to 295 more core flops (16 x 650 - 10,105) before it needs a 17th core
chain. The top's ``scan_in`` and ``scan_out`` are 4 x 17 + 18 + 1 = 87 bits
wide, numbered as in *Test*.

In release 1.4 the synthesized netlists hold 10,233 flops in a partition and
11,115 in the top (``synth.log`` of each level). The layout
(``scan_chains.txt``, ``runs/release_1_4.rst``) stitches 10,105 of the
partition's into 16 core chains of 631 or 632 flops and 10,889 of the top's
into 18 core chains of 604 or 605, with ring chains of 122 and 80. The
partition's core count is the estimate's, and the top's is 8 below it. The
other flops are the registers left out of scan (``doc/scan.rst``).

Credits
~~~~~~~

A credit loop is the number of cycles from the use of a credit to the first
cycle in which the same credit can be used again. One sender can use a
receiver at full rate when it holds at least as many credits as the loop is
long.

Requests to a bank (eight credits). The top puts a request on the bus in cycle
``n``, and B0 takes it at the end of that cycle. With the FIFO empty it enters
B1 in cycle ``n+1`` and the credit register is loaded at its end. The pulse
reaches the top's counter at the end of cycle ``n+2``, and in cycle ``n+3``
the top can load the next request for that bank, which is on the bus in cycle
``n+4``. The loop is four cycles, so four credits would let one bank take a
request every cycle only while its FIFO head never waits. The head does wait:
behind a fill or write-back that has aged, and for a slot of the data-array
request queue, about 15% of cycles under full-rate stores to new sectors.
Each such cycle returns its credit a cycle late. With four credits the next
request for that bank then stalls in-order dispatch for all four banks, and
as requests arrive at the dispatch rate the cycle is never won back
(design review R24). Eight credits cover the loop and four cycles of waiting
at the head while its bank takes every request, and far more when the banks
are mixed, so in-order dispatch from the queue head does not wait on a credit
whatever the sequence of banks. With random banks each bank sees a quarter
of the requests, and even when every store misses its B1 carries about 0.75
operations a cycle (the request, its fill and its write-back).

Responses to the top (eight credits a bank). A read reserves a response
credit when it enters B1 in cycle ``n``. B4 loads the response register at the
end of ``n+3`` and a response slot of the top takes it at the end of ``n+4``.
With nothing older stored, the response leaves in ``n+5`` and the top's credit
register is loaded at its end. The partition registers the pulse at the end
of ``n+6`` and its counter at the end of ``n+7``, so the credit can be used
again in ``n+8``. The loop is eight cycles, and eight credits let one bank
answer a read every cycle, which is the rate of the NoC response port.

A read hit holds its credit over that loop. A read miss gives its credit back
in B2, where it can be used again two cycles after it was taken, and its
answer takes one again when it enters B1 from the data-array response slots.
No credit is therefore held over the data-array round trip, which is about
21 cycles at the top with an array that answers seven cycles after a request,
and which with a held credit limited a bank to four misses a round trip
(design review R25). A read that waits for a fill keeps its credit until it
is answered, and the pending-read table limits those to four (see *Priority
in B1*). The top holds the eight responses of each bank in eight slots of 276 bits,
each written straight from the partition's pins. It offers the oldest through a registered
one-hot select, kept in four copies that each drive a quarter of the bits.

Reads at one a cycle also need the data array to keep up. A partition keeps
at most eight reads outstanding at the array (the outstanding-read FIFO and
its eight request credits), so it answers at most eight reads per read round
trip, while with random banks it must answer a quarter of a read a cycle on
average, and more in bursts. Reads of random sectors were measured at 1.000
sectors a cycle with data-array read latencies of 1 to 21 cycles, in
30,000-cycle windows after 5,000 cycles of warm-up with the testbench's
workload traffic. The block takes reads of sectors that no merge entry
holds at one a cycle up to a data-array read latency of 21 cycles, which
covers the test plan's workload array of about seven cycles. A read that
waits for its sector's fill keeps its response credit and a pending-read
slot until the fill merges, so traffic in which each partial store to a new
sector is read in the next cycle keeps one a cycle only up to a latency of
about 11 cycles: measured with read data L cycles after each request, 1.000
sectors a cycle up to L = 11, 0.997 to 1.000 at 12 to 14 and 0.955 to 0.966
at 21 (runs/read_after_store_1.rst). The testbench measures the seven-cycle array and the
fastest array (``test=stream``), and no other latency in ``make test``.

Data-array requests (eight credits). A partition sends at most one request a
cycle. With registers at both ends of the port, the loop is about four cycles
when the array returns a credit as soon as it takes a request. Eight credits
keep one request a cycle flowing while the array holds each request up to
four cycles longer, and they absorb the burst of write-backs at the
high-water mark. The mean demand at full rate with random sectors is about
0.5 a cycle for each bank (one fill and one write-back for each store miss).

Data-array responses (four credits). The four credits are the four sector
registers between the port and B1. The loop from a response at the port to
its credit at the array is about six cycles, so a partition takes up to 0.67
responses a cycle against a mean need of about 0.25 fills a cycle plus read
misses. A read-miss answer that waits for a response credit keeps its sector
register longer, so the responses behind it wait for the top as well.

Budgets at the partition's south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's top-facing ports (``req_``, ``rsp_`` and their credits) are
timed from a register at each end and one repeated wire of at most 350 um
between them, which covers the broadcast from the queue to the farthest bank.
At SS a launching flop drives the wire after about 90 ps, and 350 um of
M4 or M5 in five repeated segments of about 42 ps takes about 210 ps. With the
5% derate the top's share is about 315 ps. The partition's share, a register
close to the pin, is under 150 ps.

========================  ===========  ==========
Partition ports           Input delay  Output delay
========================  ===========  ==========
``req_``, ``rsp_credit``  0.40 ns      none
``rsp_``, ``req_credit``  none         0.40 ns
ring ports                4.0 ns       4.0 ns
scan ports (shift)        1.6 ns       1.6 ns
========================  ===========  ==========

With 0.40 ns outside the partition, 0.833 - 0.40 - 0.025 = 0.41 ns is left
inside. The top keeps about 85 ps in hand and the partition more than
250 ps. Minimum delays are 0, because the top delivers each partition's clock
pin early by its insertion delay. The ``da_`` budgets are the specification's
330 ps. The first top placement checks the whole path. If it fails, a
register in each half of the strip is the fallback, which spends one cycle of
latency.

IR drop
~~~~~~~

The specification allows 3% static drop on each rail at 1.25 times each
workload's power, in functional mode (full-rate masked stores) and in shift
mode (random data shifting through all chains). A cell in a partition sees
the top's drop at its partition's pins plus the partition's own, so the limit
is shared as 1.0% in the partition and 2.0% in the top. The top takes the
larger share because its grid carries the current of all four partitions
from the bumps to their M6 pins.

Static drop is linear in current, so the sign-off limits at the measured
workload power are these shares divided by 1.25:

=========  ================  ==================
Level      At 1.25 x power   At measured power
=========  ================  ==================
wmb_bank   1.0%              0.8%
wmb_top    2.0%              1.6%
sum        3.0%              2.4%
=========  ================  ==================

SRAMs count 1.2 mW each in functional mode and 0.1 mW in shift mode, which is
31.2 mW and 2.6 mW for the 26 of them.

Read-hit latency
~~~~~~~~~~~~~~~~

The target is 12 cycles from acceptance at the NoC port to
``noc_rsp_valid``, without contention. Cycle 0 is the cycle in which
``noc_req_valid`` and ``noc_req_ready`` are both 1, and each row gives the
register loaded, or the SRAM access made, at the end of that cycle.

=====  ===========================================================
Cycle  At the end of the cycle
=====  ===========================================================
0      NoC input register
1      queue SRAM write
2      queue SRAM read
3      queue output register, which drives the request bus
4      B0 input register of the bank (request FIFO empty)
5      B1, hit index
6      B2, merge buffer SRAM read
7      B3, SRAM output registers
8      B4, response register
9      a response slot of the top
10     half merge output register, under its pair of partitions
11     NoC response register
=====  ===========================================================

``noc_rsp_valid`` is first 1 in cycle 12, so a read hit takes 12 cycles, the
target. The response slot of the top took one of the plan's
two spare cycles, and the half merge output register took the other. That register was added because the first global routes of the top
overflowed in the strip (review finding R10). Without it the four response
buffers were one cycle from the NoC response register, the placer pulled all
of them to the centre, and about 1,100 nets crossed the centre line instead
of the 630 that the strip height was derived from. With it only the two
merged buses reach the centre. The request broadcast needs no fallback
register (review finding R12), so no cycle is left for one.

RTL freeze
----------

The RTL was frozen at commit ``1be9476``, after the runs that called for
changes: the port registers, the paths shortened for the clock, the half merge
output registers that the strip's congestion asked for, and the pending-read
table cut to four slots. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit. The RTL was changed
at commit ``9d3cc0d`` for one sector a cycle of stores and reads, the counter
clear and OCCUPANCY (design review R24 to R27), and at commit ``2eb65db``
for the stores that OCCUPANCY missed, the scan ports of the added flops
(R28, R29) and the top's response select, which missed setup at the top's
global route. Neither level has been laid out from the current RTL yet.

The outlines at freeze, with the partition sized for 50% utilization at
placement, are these.

=========  =========================  =========================
Level      Die (um)                   Core (um)
=========  =========================  =========================
wmb_bank   166.968 x 84.780           164.808 x 82.620
wmb_top    700.920 x 152.820          698.760 x 150.660
=========  =========================  =========================

The partition's core starts 1.08 um inside its die on every side. The top's
core does the same, and its strip was 68.04 um high. The partition's outline
has not changed since. Release 1.2 rebuilt the top at 699.192 x 136.620 um
(core 697.032 x 134.460 um) with a strip of 51.84 um (*Top outline*); the
RTL did not change.

Protocol models
---------------

The ordering of stores, reads, fills and write-backs in the partition is
checked on two small protocol models. They are described below, with what
they found and what had to be decided.

.. include:: models.rst

Ports and timing
----------------

The ports and ring registers of both levels, the outcome of requests that
meet, and the effect of each reset are given in the interface document
(``interface.rst``). The clocks, budgets and exceptions of each level and mode
are given in the constraints document (``constraints.rst``), with the reason
for each exception.
