Top level, first placement and global route
============================================

The first placement of ``wmb_top`` checks the request broadcast (finding
R12 of the design review) and its first global route the strip at the queue
SRAMs (R10). The four partitions are the placed ``wmb_bank`` of the same
netlist at 64 entries, read as its abstract and its slow-corner timing model.
The top's netlist has 11,519 cells and 5,945 flops.

Floorplan
---------

The outline follows the partition's real size. With the partition at
176.580 x 89.100 um, 10 um channels rounded up to the 1.728 um placement grid
(10.044 um) and a strip of 46.44 um, the die is 736.452 x 135.540 um. The six
queue SRAMs stand in one row at the centre of the strip, 1.16 um under the
partitions, with 12 um pin channels to their west, so that a wiring band of
17.28 um lies below them. The ``da<k>_`` pins sit on the north edge straight
over the partition pins they join, the NoC pins in the middle of the south
edge, and each partition's chain ports under it.

Timing
------

Setup at placement meets the clock in both runs, +47.5 ps and then
+73.4 ps, with no failing endpoint. In top-place-2 the worst path runs from
``scan_in[59]`` to the first flop of its chain through six buffers, because
the top's chain ports are placed before the chains are stitched. Next come
``noc_req_valid`` into ``u_queue.occupancy`` and ``u_queue.level`` through
10 cells (+75.6 ps): the NoC request port reaches logic before any register.

Request broadcast (R12)
-----------------------

The worst path from the dispatch registers into each partition's request
pins:

=========  ===============  ============  ==============  ===============  ============
Partition  Distance, run 1  Slack, run 1  Buffers, run 1  Distance, run 2  Slack, run 2
=========  ===============  ============  ==============  ===============  ============
u_bank0    313.7 um         +133.6 ps     8               336.0 um         +144.0 ps
u_bank1    138.0 um         +352.4 ps     2               142.2 um         +314.1 ps
u_bank2    124.7 um         +302.6 ps     2               122.6 um         +317.5 ps
u_bank3    336.5 um         +93.3 ps      6               324.4 um         +159.7 ps
=========  ===============  ============  ==============  ===============  ============

The farthest partitions are reached over one repeated wire of at most 337 um,
inside the bound of 350 um, with over 90 ps to spare. The fallback register in
each half of the strip is not needed, and the two spare latency cycles stay
unspent.

Strip congestion (R10)
----------------------

The first global route ends with overflow, nearly all of it over the middle
150 um of the strip. The tightest gcells stand at the partitions' south edge
over the SRAM row, at 143% of what detailed routing can fill::

    Total          6302912       1281341           20.33%             9 /  8 / 9114
    FIGURE congestion_memory_row 4674 gcells over by 8483 tracks at x 315.4 to 425.7 um under y 45.3 um

Before this run the same route was tried on the previous netlists of both
levels. Spreading the strip's logic and the NoC pins took overflow down by a
quarter, and both changes stay in the settings:

==========================================================  ==============
Setting                                                     Overflow
==========================================================  ==============
placement density 0.60, NoC pins over 120 um                12,498 tracks
density 0.35, routability-driven placement                  10,054 tracks
NoC pins over 220 um as well                                 8,996 tracks
this netlist (top-place-1)                                   9,114 tracks
this netlist, 20 ps setup margin                             7,403 tracks
this netlist, clock wrapper cells kept (top-place-2)         9,531 tracks
==========================================================  ==============

The congestion is horizontal (6,526 of 6,631 markers in the first trial) on
M2, M4 and M6, from the bottom of the strip up to the partitions. The last
three rows differ by placement alone, so about 2,000 tracks of the figure is
noise. In top-place-2 the tightest gcells lie over ``u_bank1``, where the top's
horizontal wires take the M6 bands that the partition leaves free for the
chip. The centre
carries the NoC pins, the request queue and both response merges, and the
request bus fans out from there to 332 pins on each partition. R10 is
therefore not closed by the 46 um strip alone. The next steps are to keep the
top's wires off the partitions' M6 bands, to move each half merge under its
pair of partitions, and, if that is not enough, a taller strip.

What failed or went unchecked
-----------------------------

The top's own chains fail their limit: 5,823 scan flops give five core chains
of 1,148 or 1,149 flops and a ring chain of 80, against 650. The flow's check
reports each. The top needs at
least nine core chains, so its ``scan_in`` and ``scan_out`` would grow from
62 to 66 bits.

Timing rests on the partition's timing model at placement, with ideal clocks
in both levels, and the SRAMs have a typical view only: every slack here is an
estimate. Hold, the clock tree and detailed routing were not run.
