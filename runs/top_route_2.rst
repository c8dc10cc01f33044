Top level, second route to GDS
==============================

This run takes ``wmb_top`` from the floorplan to GDS again, on the same
netlist (12,964 cells, 6,519 flops), the same 68.04 um strip and the same
partition views as `top_route_1 <top_route_1.rst>`_. It was run in
``build/wmb_top2/pnr`` (8 threads) and then moved to ``build/wmb_top/pnr``,
with the stage sums' paths changed to match; ``make gds-top`` then found
nothing to redo. Three changes of the flow went into it, each for a cause
read in the first route or its sign-off.

What changed
------------

- **Crosstalk buffers off.** The first route's global-route repair inserted
  12,397 buffers on 11,668 nets, reported by the router as nets into or over
  the partitions that need sharper edges. These are the router's own cures
  against crosstalk, which no limit of the specification asks for and
  sign-off's timing does not count. The top now has hooks of its own
  (``tools/hooks/wmb_top``), whose floorplan hook turns them off in the
  top's database; slew, load and fanout repair stay. The partition's flow is
  unchanged.
- **V7 cut pitch.** The M7-M8 connection of the top's grid had no cut pitch;
  it now has 0.078 um, as the M6-M7 connection does, for the kit's 45 nm
  spacing between V7 cuts.
- **Scan ports of the top's own chains.** All 22 ports of chains 64 to 73
  stood at the die's south-west corner, so chain 72's input crossed 494 um to
  its first flop in the east merge, through nine inverters and three hold
  cells. The pin stage now gives each of these chains an equal share of the
  south edge, west to east in chain order, and the stitch, which cuts the
  flops into strips in the order of the ports, puts each chain above its
  ports.

A first pass with only the first two changes (same folder) reached GDS with
25,138 cells, 3,882.1 um2 of cells and setup +2.8 ps at SS by the router, but
hold cells took 9.2% of the cell area. Sign-off's timing on it read func SS
setup at -0.9 ps, on ``scan_in[72]`` to its first flop, and func FF hold
at +4.9 ps (``build/lead/so-top2-timing``, stopped once the third change was
in). An ECO with a 3 ps hold margin added 864 hold cells for 259 ends, most
of them the data-array ports that no cell can pad, and was changed to repair
setup alone.

ECO stage
---------

A new stage, ``flow/eco.tcl``, runs on the top's routed and repaired
database before the final stage: it extracts, times both modes at SS and FF,
repairs setup within a 10 ps margin, routes the changed nets again and fails
on any router violation. Its hook lets the repair pay more area for slack.
In this run no end was within the margin, so it changed nothing.

Stages
------

=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
Stage                  Cells     Cell um2  Setup SS    Hold SS     Hold FF     Hold FF     Overflow  DRC  Hold area
                                           func        func        func        shift
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
placement              18,321    3,306.9   +80.6       not timed   not timed   not timed   0         n/a  0
balanced, repaired     20,852    3,611.2   +1.6        n/a         n/a         -1.6        n/a       n/a  3.7%
global route           n/a       n/a       +13.6       +27.2       +1.7        +1.7        15        n/a  n/a
detailed route         n/a       n/a       n/a         n/a         n/a         n/a         n/a       0    n/a
extracted, repaired    n/a       n/a       +13.7       +35.3       +3.0        -2.5        n/a       0    n/a
ECO                    21,078    3,717.9   +13.7       +35.3       +3.0        -2.5        n/a       0    3.9%
final, filled          21,078    3,717.9   +13.7       +35.3       +3.0        -2.5        n/a       0    3.9%
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========

Slack is the router's, in picoseconds, on estimated wires up to global route
and on its own extraction after. ``n/a`` marks a figure that the stage does
not print. Hold area is the share of the cell area in cells named ``hold*``.
The 22 ends that still miss hold at FF in shift mode, by up to 2.5 ps, are
data-array ports into the partitions, which join the partition pins by
abutment; the router's timer gives them no credit for the clock path that
they share with the capturing register, and sign-off's timer does.

Against the first route, the top has 16,637 fewer cells and 1,278 um2 less
cell area, and the global route leaves the same 15 tracks of overflow, which
detailed routing clears. The clock tree of ``clk`` spans 240.9 to 578.5 ps of
latency; the builder puts the partitions' clock pins early on purpose. The
clock balancing stage leaves every partition early on its slot, by up to
50.8 ps at SS.

Sign-off
--------

The whole sign-off run of this layout is recorded in `signoff_top_1
<signoff_top_1.rst>`_. It passed DRC on 228 windows, timing at every corner
and both modes, LVS, placement and power, and failed on the data-array
ports' parasitics and buffers, eight other unbuffered ports, four slow pins,
the clock port driving the divider directly, and the data-array port
budgets; `top_route_3 <top_route_3.rst>`_ mends the layout's share of these.
