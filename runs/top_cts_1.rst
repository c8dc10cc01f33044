Top level, first detailed route and clock tree trials
=====================================================

Two trials start from the placed top of `top_place_2 <top_place_2.rst>`_. The
first routes it in detail on ideal clocks, to see whether the strip that global
routing found clean also routes clean. The second takes it through the
partition's clock tree and repair stages, to find what the top needs before it
can follow the partition to its final database. Both ran by hand in
``build/wmb_top-exp`` on a copy of the flow, with the top's constraints of both
modes at SS and FF.

Detailed route on ideal clocks
------------------------------

The partition's detailed route stage, run on the top's global route, ends
clean::

    [INFO DRT-0199]   Number of violations = 1322.      (first pass)
    [INFO DRT-0199]   Number of violations = 0.         (fifth pass)
    Total wire length = 655416 um.
    FIGURE route_violations 0

The top's wires stay off M6 over the partitions. This route has neither the
clock tree nor hold cells, so it shows the strip's room and nothing more.

Clock tree
----------

The trial used the partition's tree settings (SLVT buffers, clock wires
estimated on M5, 40 ps skew bound) and two changes that the top needs:

- each scene reads the partition's timing model of its corner, which the
  flow's library loading leaves out;
- the queue SRAMs are hung on a copy of the nearest leaf buffer under the same
  clock mux as their clock net, because the top's registers are clocked
  through ``u_test``'s muxes and not straight from the port.

===========  =====  =======  =====================  ======================
Clock        Sinks  Buffers  Latency ps (builder)   Registers apart, timer
===========  =====  =======  =====================  ======================
clk          5,877  751      271.5 to 575.4         146.7 ps
ring_clk     96     51       257.7 to 318.8         43.8 ps
===========  =====  =======  =====================  ======================

The tree builder read the partition model's clock tree path (about 280 ps at
SS) and drove each partition's ``clk`` pin at about 252 ps, so that the
partition's registers see the edge at about 532 ps, against 575 to 604 ps at
the top's own registers.

Hold
----

The first repair also padded the ``da<k>_`` nets, which join the die's north
edge to the partitions' pins by abutment. Their hold cells could only stand in
the strip, and the following global route started 175,050 tracks over
capacity. With those nets kept from repair, setup met in both modes and hold
still failed:

==========  ========  ==========  ========
Scene       Setup ps  Hold ps     Failing
==========  ========  ==========  ========
func SS     +0.4      -83.0       226
func FF     +166.7    -52.2       604
shift SS    +151.7    -205.5      529
shift FF    +531.7    -179.8      1,120
==========  ========  ==========  ========

Repair had already put in 5,663 hold buffers, 11.9% of the cell area against
the specification's 8%: 858 behind ``noc_req_data``, 581 behind ``scan_in``,
and 4,262 between registers. Every miss left is a port path:

- ``noc_req_*`` into ``u_ingress``, whose minimum input delay of 0 counts from
  the mean arrival (525 ps) while the ingress registers are clocked at about
  600 ps;
- ``u_bank<k>/da_req_data`` out through ``da<k>_req_data`` (up to -13.5 ps at
  FF), and ``da0_rsp_data`` into ``u_bank0`` in shift mode (-205.5 ps), which
  no cell of the top may pad;
- ``scan_in`` into the chain head registers against ``scan_clk_out<i>`` in
  shift mode (down to -156.5 ps).

What failed or went unchecked
-----------------------------

The top does not go on to global and detailed routing with a tree yet. It needs
constraints for the ``da<k>_`` ports that time them against the partition's
own clock, a tree whose registers stand within the port window of the mean
arrival, and the data-array nets kept from repair in every stage. The shift
clocks' slots, the port skew, IR drop and the tree's routing were not checked.
Timing rests on the partition's timing model and on typical-only SRAM views:
every slack here is an estimate.
