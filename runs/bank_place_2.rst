Bank partition, second placement
================================

This placement of ``wmb_bank`` follows the change to ``ENTRIES`` = 40 and to
16 scan chains: chains 0 to 14 hold the ``clk`` flops and chain 15 the
``ring_clk`` flops. The netlist has 28,730 cells and 8,903 flops (5,339.6 um2
of cells with every plain flop counted as a scan flop, and five SRAMs). All
figures are at the slow corner with scan flops, clock gates, 5% OCV and the
setup uncertainty in, on estimated wires and ideal clocks.

Chains
------

The settings give ``scan_chains`` as ``clk`` 0 to 14 and ``ring_clk`` 15, and
the floorplan check expects 16 chains, 15 of them on ``clk``. The stitch
places the 8,897 scan flops in 15 core chains of 585 flops and one ring chain
of 122, under the 600 planned and the specification's 650. Six reset
synchronizer flops stay out of the chains with their reason in the chain
description.

Cause and fix
-------------

The first run at 40 entries met the clock by +55.9 ps at 49.8% with the
outline sized by the growth of 1.03 from the 64-entry runs. The worst paths
were the fold loop (``u_fold.select_fold`` into ``u_fold.fold_check``, 8
cells), the syndrome unit and the CAM's free-entry search, all with over 50 ps
to spare, so no timing fix was needed at placement.

Two changes went into the next run:

- Every signal port now gets a buffer (``port_buffer_cell``) before repair.
  The sign-off's electrical check asks for a buffer at each port that
  switches, and the clock tree run showed that the request and data-array
  inputs (each feeding four request FIFO or response slots) are where most
  hold misses start, so one buffer per port gives their hold delay a single
  place.
- The buffers add 1,274 cells. The growth from the netlist's area to the
  placed area is measured again on this run, 5,575.1 over 5,339.6 um2, and set
  to 1.044, so that the outline comes from the first placed area.

============================  ==================  ==================  ==================
Figure                        bank-place-1        first at 40         second at 40
============================  ==================  ==================  ==================
ENTRIES, chains               64, 14              40, 16              40, 16
netlist cells                 33,763              29,937              28,730
growth, port buffers          1.03, no            1.03, no            1.044, yes
die (um)                      176.580 x 89.100    166.644 x 84.780    167.400 x 84.780
utilization                   49.9%               49.8%               49.9%
WNS, TNS (ps)                 +77.7, 0            +55.9, 0            +59.2, 0
SLVT share                    4.9%                3.2%                2.6%
keep-out tracks on M6         480 of 1,392        450 of 1,325        450 of 1,325
longest chain                 753                 585                 585
scan enable tree              631 buffers         581 buffers         550 buffers
============================  ==================  ==================  ==================

The netlist changed between the two runs at 40 entries (29,937 cells, then
28,730), so the second column is not the same design as the third.

Worst path of each group in the third run:

==================  ========  =====  ========
Group               Slack ps  Cells  Length um
==================  ========  =====  ========
fold loop           +59.2     9      13.1
control             +61.1     16     55.9
syndrome            +61.2     15     52.9
CAM entries         +64.8     15     41.6
SRAM output         +66.4     14     56.6
array port          +83.3     10     55.6
response            +126.7    8      40.7
fold stages         +136.4    10     75.5
SRAM input          +418.8    3      57.2
==================  ========  =====  ========

The floorplan check passes on the stitched and the placed layout (49.1% and
49.9%, width over height 1.97, 34.0% of the M6 tracks kept, every pin on its
edge, each SRAM facing a channel of 22.3 to 22.7 um). The check of the bad settings still
fails on the M7 routing layer, as it must.

What failed or went unchecked
-----------------------------

Nothing failed at placement. Hold is not timed before the clock tree, and the
SRAM model has a typical view only, so every figure through an SRAM is an
estimate.
