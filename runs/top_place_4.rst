Top level, strip trials of release 1.2
======================================

Release 1.1's top is 700.920 x 152.820 um, 68.04 um of it the strip under the
partitions, against the plan's 46 um (*Strip height* in ``doc/plan.rst``).
These trials look for a smaller strip with the partitions on the top's track
grids. The partition, its views and the RTL are those of release 1.1 and were
not changed; the partition's rebuild at the end gave byte-identical databases,
DEF, views and GDS.

Causes, read before the first trial
-----------------------------------

From release 1.1's placement picture and the earlier strip trials
(`top_place_2 <top_place_2.rst>`_, `top_place_3 <top_place_3.rst>`_):

1. All six queue SRAMs have their pins on their western edge. The eastern
   half's read data leave westward and turn back east, so the wires of the
   three eastern SRAMs cross the row's middle twice. The overflow of 1.0 at 48
   to 64 um sat at the east end of the row (x 400 to 412 um), over
   ``u_queue.u_data3``, where only M5 to M7 are free.
2. The band above the SRAM row carries both halves' request and response
   buses; at 46.4 um 567 of the 656 tracks of overflow lay in it.
3. The NoC pins on the south edge stood under the SRAMs, and their wires
   escaped sideways under the row to reach logic beside it.
4. The strip's cells sat in the middle third, around the SRAMs; the western
   and eastern thirds were nearly empty (release 1.1's picture).

A fifth cause came out of the first trial: the router lays its M2 tracks and
rows from the die's origin, and its M2 tracks in y are a pattern of 7
tracks that repeats every 0.27 um row, not a single pitch. A partition origin
on the 0.576 um step of the M1 to M6 pitches still leaves its M2 grid off the
top's in y unless the step is also a multiple of 0.27 um: the step that holds
every layer is 8.64 um, the common multiple of the two. The plan's 46.080 um
is 90 nm off M2 in y, the one grid off: ``make targets-tracks`` on a copy of
the release 1.2 DEF with ``u_bank1`` moved down by 5.76 um to that height
printed ``FAIL tracks: u_bank1 M2 Y 90 nm off (pitch 270 nm, 7 tracks a
period)``. The two nearest heights on the step are 43.20 and 51.84 um. This is R23
in ``doc/design_review.rst``.

Trials
------

Each trial placed the top and ran the first global route; those that looked
routable went on through the clock tree and the global route after it, and
the last ones to GDS. Overflow is in tracks over the adjusted capacity;
*placed* is the first global route, *after tree* is the global route after
clock tree and hold repair. WNS is the worst placed slack at SS in the
functional mode. The trial databases were kept outside the repository and
are not; the adopted trial's settings are the committed flow. Figures not
written down at the time are marked as such.

=====  ======  ==========================================================  ======================  ==========  =========
Trial  Strip   Change against the trial before                             Overflow placed         After tree  WNS ps
=====  ======  ==========================================================  ======================  ==========  =========
T0     68.04   release 1.1's flow, as a reference                          0                       n/a         +103.9
T1     46.08   the plan's strip, one SRAM row, all pins west               180 (115 at the row)    not run     +114.1
T2     46.08   eastern three SRAMs mirrored, pins east, 4 um between       55                      not run     +56.2
T3     46.08   no NoC pin under an SRAM, NoC pins over 300 um              29                      61          +106.5
T4     46.08   hard blockage at the partitions' pin edge                   legalization failed     n/a         n/a
T5     46.08   40% partial blockage in the channels                        93                      not run     -6.1
T6     51.84   T3's floorplan on the 8.64 um step                          12                      113         not kept
T7     43.20   T3's floorplan                                              488                     not run     not kept
T8     43.20   SRAM row on the die's edge                                  1,347                   not run     not kept
T9     51.84   clock ports in a 6 um gap between the halves                35                      80          not kept
T10    51.84   more tracks held back on M6 over the SRAMs                  1,625                   not run     not kept
T11    60.48   T3's floorplan, as a fallback                               0                       routed      not kept
T12    51.84   T9 with a 2.70 um corridor under the row, NoC over 400 um   4                       71          not kept
T13    51.84   T12 with the NoC pins over 230 um                           6                       49          not kept
T14    60.48   T13's pins                                                  routed, GDS             routed      see below
T15    51.84   T13 with layer adjustments M2 0.30 to M6 and M7 0.15        not kept                12          see below
T17    43.20   T15's flow                                                  647                     1,594       not kept
T18    51.84   T15 with the port-buffer speed-up in the ECO stage          17 (2 at the row)       12          see below
=====  ======  ==========================================================  ======================  ==========  =========

What each trial showed:

- T1: 115 tracks of the 180 lie over and beside the SRAM row, 65 in the band
  above it (picture a). An attempt to shift the rows' origin so that 46.08 um
  fell on M2 failed: the router snapped the core back to the rows at 1.35 um
  and M2 back into step with them.
- T2: mirroring the eastern half took the east end's overflow away (180 to
  55); the rest sat where the NoC pins left from under the row.
- T3: with no NoC pin under an SRAM, 29 tracks placed, but the clock tree's
  root crossed the SRAM row and hold repair filled the band: 61 after the tree
  (picture b). Stopped.
- T4 and T5: blocking the strip's rows under the partitions' pin edge either
  left taps under the blockage (the tap halo already keeps 2 um free) or
  pushed cells into the band and cost about 110 ps of slack.
- T6: on the step, 51.84 um placed with 12, but 113 after the tree, 92 of
  them on M6, where the clock root and hold buffers crossed the row.
- T7 and T8: 43.20 um leaves the band 15 um tall; the overflow went up by a
  factor of 40.
- T9: clock ports placed in a 6 um gap between the two halves of the row, so
  that the root starts between them; 80 after the tree. T10's extra hold-back
  on M6 over the SRAMs left the band no track for the buses (1,625).
- T12 and T13: a corridor of 2.70 um (ten rows of track) under the row for the
  NoC pins' wires beside it, and the NoC pins in the middle 230 um, which
  shortens their wires to the queue; 49 after the tree (picture d, T13
  before the tree).
- T14, at 60.48 um with T13's pins, routed, and the final setup at SS was
  -5.7 ps on ``noc_rsp_ready`` to the clock gate of ``u_response_arbiter``:
  that gate sees the clock about 240 ps before the mean arrival, which the
  input budget counts from, and the port buffer on the path stays the size
  the repairs may not change. The ECO stage now gives a port buffer on a path
  short of the margin its next faster threshold voltage, in the same
  footprint.
- T15: holding back more of M2 and less of M6 and M7, which carry the strip's
  straight trunks, took the after-tree overflow to 12; detailed routing ended
  with no violation. Setup +4.3 ps; shift hold at FF -4.9 ps on the data-array
  inputs of ``u_bank0``.
- T17: T15's flow at 43.20 um, the step below, overflowed by 647 placed and
  1,594 after the tree (picture c). That is the third floorplan to miss the
  plan's strip; 46.080 um itself is off the M2 grid.
- T18: T15 with the ECO's port-buffer speed-up, as committed in
  ``bc8a2fa``; all timing met in the router (below). The main build of that
  flow and a build of a fresh clone of it gave the same figures; the first
  global route of that build (``make congestion-map-top``) left 17 tracks
  over capacity, 2 of them at the SRAM row (picture e). Sign-off then found
  this layout 3.0 ps short of setup and 1.6 ps short of hold, and the ECO
  and the clock balance after the tree were changed; the placement and the
  first global route stayed as they are here (``signoff_top_5.rst``).

Decision
--------

The strip is 51.84 um, six steps of 8.64 um, and the die 699.192 x 136.620 um
(95,524 um2, 10.8% less than release 1.1's 107,115 um2). The channels are
10.440 um, the partitions at x = 0, 177.408, 354.816 and 532.224 um and
y = 51.84 um. The plan's 46 um stays open: 46.080 um is not on the 8.64 um
step, and the step below it, 43.20 um, overflowed by 1,594 tracks after the
clock tree with the adopted floorplan.

Figures of T18 at the final stage, in the flow's own timer (the layout
that sign-off judged after the changes of `signoff_top_5
<signoff_top_5.rst>`_ is in `release_1_2 <release_1_2.rst>`_): setup +4.1 ps and hold
+27.2 ps at SS in the functional mode; setup +142.5 and hold +3.6 ps at FF;
shift mode setup +180.7 and hold +19.0 ps at SS, +532.2 and +2.2 ps at FF.
22,534 cells, SLVT 6.5% and hold buffers 4.1% of cell area, utilization
66.1%. The request broadcast to the farthest banks: ``u_bank0`` +35.5 ps
over 287.5 um, ``u_bank3`` +30.6 ps over 279.9 um, within the plan's 350 um.
The global route after the tree overflowed by 12 tracks; detailed routing
ended with 0 violations.

Pictures
--------

Cells in grey, SRAMs in yellow, partitions outlined, gcells over capacity in
red (``make congestion-map-top``, ``scripts/congestion_map.py``):

- ``img/top_place_4_a.png``: T1, 46.08 um, the plan's row, first global route.
- ``img/top_place_4_b.png``: T3, 46.08 um, after the tree.
- ``img/top_place_4_c.png``: T17, 43.20 um, after the tree.
- ``img/top_place_4_d.png``: T13, 51.84 um, first global route, before the
  layer adjustments.
- ``img/top_place_4_e.png``: the committed flow at 51.84 um, first global
  route, from the release 1.2 build.
