Top level, second placement and global route
=============================================

This run sets the strip of ``wmb_top`` for ``ENTRIES`` = 40 and closes the
first global route (finding R10 of the design review). The four partitions are
``wmb_bank`` from `bank_route_1 <bank_route_1.rst>`_, read as its abstract and
its slow-corner timing model, at 167.400 x 84.780 um. The top's netlist has
11,561 cells and 5,965 flops, with 75 scan bits. The run folder is
``build/wmb_top/pnr``, and the trials below ran in ``build/wmb_top-exp``.

Floorplan
---------

=========================  ==============================================================
Item                       Value
=========================  ==============================================================
die                        701.352 x 152.820 um
strip                      68.04 um, the full width of the die
channels                   10.584 um between partitions
queue SRAMs                one row on the die's south edge, x 283.6 to 417.8 um, pins west
SRAM pin channels          14 um
band above the SRAM row    37.88 um
rows under the partitions  9 um kept free of the placer (soft blockage)
M6 over the partitions     obstructed for the top's wires
placement density          0.18
=========================  ==============================================================

The NoC pins stay in the middle 220 um of the south edge, in front of the SRAM
row, and their wires cross it on M5. Each partition's chain ports stand under
it.

Strip congestion (R10)
----------------------

The previous scripts, run unchanged on the 40-entry netlists, still overflow.
The strip was 46.44 um, the SRAM row stood under the partitions, and the top's
wires could use the partitions' free M6 bands::

    Total          6054017       1171719           19.35%             7 /  5 / 5010
    FIGURE congestion_memory_row 3179 gcells over by 4830 tracks at x 301.1 to 411.4 um under y 45.3 um

The map shows horizontal overflow in narrow columns at each SRAM's pin
channel, from the die's south edge up to the partitions. Counting the nets that
have pins on both sides of a vertical line through the strip gives 1,000 to
1,150 nets at every line between x = 300 and 400 um, against the 630 wires
that the plan counts. The difference is the response path. The response
buffer of each partition (landing register and three slots, 1,104 flops)
is placed near the centre, with medians at x = 269, 277, 404 and 444 um, so
all four 276-bit response buses cross to the centre instead of two merged
ones. The path from a buffer's slots to the NoC response register is one cycle
through three 276-wide selects, and it is the top's worst path. Fences that
held each half merge in 90 um beside the SRAM row cost 134 ps of setup and
moved the overflow to the fences' west edge. The buffers therefore stay where
timing puts them, and the strip is sized for the nets that cross the centre.

Over the SRAM row only M5 to M7 remain, so the centre's horizontal capacity is
the band above the row and M6 over it. The fix has four parts:

- The SRAM row stands on the die's south edge. The band between it and the
  partitions then carries the buses on M2, M4 and M6, and the partitions' pins
  over the centre reach it without crossing a macro.
- The strip is 68.04 um. After the 25% that the router holds back, its band
  of 37.88 um above the row offers about 1,600 horizontal tracks on M2, M4 and
  M6, and M6 over the row about 280 more, for the 1,000 to 1,150 crossing
  nets and the strip's own wiring.
- The placer keeps 9 um of rows under the partitions free and spreads the cells
  to a density of 0.18. Cells and taps fill about 8% of the strip, so this
  costs no area. With the cells at 0.35 right under the pin edge, the bus
  trunks that run along the partitions' pins left 34 to 866 tracks of overflow
  there at strips of 58 to 65 um.
- M6 over the partitions is obstructed, because the chip keeps its free bands.

The final route::

    Total          8037541       1135964           14.13%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (297.5, 16.0) (299.8, 18.2) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
    FIGURE congestion_memory_row 0 gcells over by 0 tracks at x 297.6 to 417.9 um under y 30.2 um
    FIGURE congestion_elsewhere 0 gcells over by 0 tracks

Trials
------

Each row is one placement and global route. The seed column gives the
placer's seed, which trial copies of the flow varied. Overflow is in tracks
over the adjusted capacity (25% held back on M2 to M7), one figure for each
seed. The first nine rows ran on the earlier top netlist (11,609 cells) and
the placed partition (166.644 um wide), the tenth on the routed partition, and
the last three on the routed partition and the final netlist.

=======================================================  ======  =======  ===============  ======
Change from the row before                               Strip   Seeds    Overflow         WNS ps
=======================================================  ======  =======  ===============  ======
previous scripts, SRAM row under the partitions          46.44   1        5,010            +75.8
SRAM row on the south edge                               46.44   1        3,590            +65.2
pin channels of 20 um                                    46.44   1        5,114            +51.6
pin channels of 12 um again, strip of 52 um              52.38   1        1,134            +52.6
M6 obstructed over the partitions                        52.38   1        1,132            +64.4
strip of 58 um                                           58.32   1, 2, 3  866, 352, 547    +84.4
half merges fenced beside the SRAM row                   58.32   1        1,558            -134.1
no fences, 6 um kept free under the partitions           58.32   1        67               +75.2
strip of 64 um                                           64.80   1        34               +76.0
9 um kept free, density 0.25                             64.80   1, 2, 3  4, 6, 5          +61.4
density 0.18, strip of 68 um                             68.04   1, 2, 3  1, 0, 3          +49.2
final netlist                                            68.04   1, 2, 3  2, 6, 4          +56.1
pin channels of 14 um (final settings)                   68.04   1, 2     0, 1             +58.5
pin channels of 16 um                                    68.04   1, 2     1, 4             +41.7
=======================================================  ======  =======  ===============  ======

WNS is that of seed 1. The last overflow left over each seed was one track in
one to six gcells, on nets between repeaters at the centre or in the SRAM pin
channels, and the router reported free tracks in every one of them.

Timing and the request broadcast (R12)
--------------------------------------

Setup at placement meets the clock by +58.5 ps at SS, TNS 0, with scan flops,
clock gates, OCV and uncertainty in, on estimated wires and ideal clocks. The
worst paths run from ``u_west_merge.u_odd_buffer.landing_held`` and the
buffers' ``read_slot`` registers to ``u_response_arbiter.noc_rsp_data``, 13 to
16 cells deep. The request broadcast, from the dispatch registers to each
partition's request pins:

=========  =========  ========  =====  =======
Partition  Distance   Slack ps  Cells  Buffers
=========  =========  ========  =====  =======
u_bank0    312.0 um   +100.0    8      7
u_bank1    166.2 um   +277.7    5      4
u_bank2    149.1 um   +276.6    5      4
u_bank3    327.1 um   +110.2    8      7
=========  =========  ========  =====  =======

The farthest partition is reached over one repeated wire of 327 um, inside the
bound of 350 um, with 100 ps to spare, so the fallback register stays unused.
Over all trials the distance to ``u_bank0`` or ``u_bank3`` ran from 265 to
386 um, and the slack never fell under +52 ps.

Other figures: 21,988 placed cells (10,427 of them added by repair),
3,612.8 um2 of cell area, SLVT 9.6% of the instances, utilization 58.8% with
the partitions counted as macros. The top's ten core chains hold 574 or 575
flops and its ring chain 80, and 138 registers stay out of the chains with
their reasons. The floorplan check passes.

What failed or went unchecked
-----------------------------

The strip is 22 um taller than the plan's 46 um, and the die is 701 x 153 um
against the plan's estimate of 630 x 121 um. A register after each half merge,
under its pair of partitions, would spend one of the two spare latency cycles
and leave two merged response buses at the centre, about 550 fewer crossing
nets, which is what the plan's strip was sized for. That is a change to the
top's RTL and was not tried.

Zero overflow has little margin: the final settings gave 0 and 1 track over
two seeds, and the tightest gcell is at 99%. The congestion figures count the
router's report file, which the router writes only when a gcell is over
capacity; in this run there was none, and the router's own table shows 0 on
every layer.

Timing rests on the partition's timing model and on ideal clocks, and the SRAMs
have a typical view only: every slack here is an estimate. Hold, the clock
tree, detailed routing and the IR drop of the taller strip's grid were not run
in this record.
