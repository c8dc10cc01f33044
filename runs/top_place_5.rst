Both levels, layout of release 1.3
==================================

Release 1.3 brings RTL with eight request and response credits, the counter
clear, OCCUPANCY counting the stores on their way to an entry, and 17 scan
chains a partition and 87 at the top's ports. A partition gains 1,342 flops
and the top about 4,470 (commit ``2eb65db``). These runs took both levels
through the flow on that RTL with ``ENTRIES`` at 40. Router figures come from
its own timer with both corners of each mode loaded, unless a run says
otherwise. Run folders lie under ``build/``, and the trials' folders and the
logs of the sign-off runs were kept outside the repository.

Partition outline
-----------------

The floorplan sizes the partition's core for 50% utilization. For the new
RTL that gave a core of 172.260 x 86.400 um and a die of 174.420 x 88.560 um
(15,447 um2), over the partition's locked die-area limit of 14,156 um2. At
16 chains the scan stitch made chains of 673 and 674 flops, over the
specification's 650, so the partition went to 17 chains (``2eb65db``). At the
50% core the 17 chains held 631 and 632 flops, and the router read setup
+21.6 ps at SS and hold +4.3 ps at FF, with 54.4% utilization at the end of
the flow. The first top built around that partition overflowed by 29 tracks
at global route.

The outline is frozen at release 1.2's, a die of 166.968 x 84.780 um with a
core of 164.808 x 82.620 um (``08aea6b``). The floorplan stage prints
(``build/wmb_bank/pnr/bank_floorplan.log``)::

    frozen core: estimated utilization 54.79% against the target 50%
    core 164.808 x 82.620 um (306 rows), die 166.968 x 84.780 um, target utilization 0.50, area growth 1.044

Detailed placement ends at 54.6% (``detail_place.log``). This is a listed
miss of the specification's 50% utilization, design review R30. The chains
stay at 632 flops or fewer (``scan_stitch.log``)::

    scan: chain  0 on clk       631 flops, first u_request_fifo.g_slot\[4\].stored_data\[21\]$_DFF_P_, last u_request_fifo.g_slot\[4\].stored_data\[25\]$_DFF_P_
    scan: chain  1 on clk       632 flops, first u_request_fifo.g_slot\[4\].stored_data\[8\]$_DFF_P_, last u_request_fifo.g_slot\[4\].stored_data\[12\]$_DFF_P_
    scan: chain 16 on ring_clk  122 flops, first u_ring_node.out_data\[3\]$_SDFF_PP0_, last u_ring_registers.u_ack_sync.sync_out$_SDFF_PP0_

Slew on the partition's scan enable tree
----------------------------------------

Sign-off of the first frozen partition passed every check but electrical.
At SS, in both modes, 8 pins of the scan enable tree read 0.3257 to
0.3288 ns against the 0.32 ns limit, around ``rebuffer591``, an ``INVx1``
that drives 7 loads. The router had read about 40 ps there. Both modes hold
``scan_en`` constant by case analysis, so the router's timer propagates no
transition on the tree and no repair saw the net.

Commit ``c93f05a`` gave the partition's route repair a slew margin of 10%
(``route_slew_margin``), and ``d4b2af8`` runs that repair once more with the
modes' case analysis lifted, as the top's ECO does. In the rebuilt partition
the lifted pass found one slew violation and mended it with one resized cell
and one added buffer (``route_repair.log``). Because the margin makes route
repair run on every build, its hold repair now also pads the partition. It
added 628 hold buffers, and hold at FF went from +4.0 to +8.4 ps.

The sign-off command's slack and electrical checks on the rebuilt partition
(``--only slack,electrical``) passed::

    PASS  electrical   13 of 13 items passed, 163 s
    PASS  slack        42 of 42 items passed, 164 s
            note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
    figures: period_ns=0.8333 setup_slack_ns=0.026004 hold_slack_ns=0.007225

Paths through the SRAMs rest on their typical-only views, so those slacks
are estimates.

Response select of the top
--------------------------

The first top around the 50% partition missed setup by 14.5 ps at SS at
global route, from the response buffer's slot select (``read_slot``) to the
merge register (``merged``), which the data reached at 675 ps. A single
select over the seven slots drove all 276 bits. The buffer now offers its
response through four registered copies of a one-hot select, each driving a
quarter of the bits (``2eb65db``).

Overflow under the eastern SRAMs
--------------------------------

Around the frozen partition, with the 2.70 um corridor under the SRAM row,
the global route left 21 tracks of overflow against the limit of 20. Nearly
all of it lay at the south edge under the eastern SRAMs, at x 380 to 400 um
and y 1 to 4.5 um, where the NoC pins' wires run along the corridor
(``img/top_place_5_congestion.png``). Three trials started from that layout.

=========  ===================================  ========  ===================================
Trial      Change                               Overflow  Outcome
=========  ===================================  ========  ===================================
reference  ``memory_edge_gap`` 2.70, NoC pins   21        stopped at the limit of 20
           over 230 um
A          ``route_overflow_limit`` 40          21        detailed routing ended with 0
                                                          violations
B          NoC pins over 300 um                 31        stopped at the limit of 20
           (``middle_width``)
C          ``memory_edge_gap`` 5.40             10        within the limit, the trial ended
                                                          at global route
=========  ===================================  ========  ===================================

The overflow of B and C is the ``FIGURE overflow`` line of each trial's
``wmb_top/pnr/route_global.log``. Trial C printed::

    FIGURE overflow 10
    global route: 10 tracks of overflow left for detailed routing, at most 20

Trial A showed that the router can clear this overflow, but its extracted
routes read setup -45.2 ps at SS on the ingress registers'
``request_data`` and shift hold -8.5 ps at FF. That setup figure is counted
from the one reference pin that the router takes for both corners (cause 1
of `signoff_top_5 <signoff_top_5.rst>`_). A session of the router with a
single corner loaded on that layout read the mean clock arrival at the
registers at 329.1 ps at FF and 533.2 ps at SS. The ingress registers'
clocks arrived at 345.5 to 358.5 ps at FF and 550 to 566 ps at SS, the
response buffers' at 326.8 ps at FF. A higher limit leaves the congestion
where it is, so the adopted layout takes trial C's corridor of 5.40 um
(``c93f05a``).

The top built with the corridor overflowed by 16 tracks, and detailed
routing cleared it. The next netlist, with the fixes below, overflowed by 27
and stopped at the limit of 20. With the limit at 30 (``2c3941c``) detailed
routing ended with 0 violations. The overflow moves between 16 and 27 from
one netlist to the next, so the stage's limit is 30.

Setup at the spare register's clock gate
----------------------------------------

The first top with the corridor met setup by +8.8 ps at SS after route
repair, and ended the ECO at -7.9 ps on one end, with hold at FF -4.9 ps on
five ends, in the router's timer. A sign-off run of its slack, electrical
and clock checks (``--only slack,electrical,clocks``) failed slack on one of
25,150 ends, setup in the functional mode at SS by 11.1 ps from
``noc_rsp_ready`` to ``u_response_arbiter.u_spare_gate.u_icg/ENA``. Every
hold item passed, and electrical stayed open on its ``tool:`` row of the
pending list alone. The run's log ends::

    PASS  clocks       22 of 22 items passed, 2095 s
    figures: period_ns=0.8333 setup_slack_ns=-0.011056 hold_slack_ns=0.005006
    SIGNOFF FAIL wmb_top (not signed off): 1 passed; failed: slack; open: electrical; not run: lock, design, ...

Its slack and electrical lines are no longer in the log. A second run
given the same output folder refused to start, and its message replaced the
earlier lines of the file. The slack figures above were written down from
that run, and the summary's setup slack agrees with them.

The spare register's clock gate sees the clock some 200 ps before the mean
arrival, from which the input budget counts. The spare is read only while
it is marked valid, and a take never finds it valid, so commit ``d4b2af8``
loads it on every take and its gate no longer waits for ``noc_rsp_ready``.
The next top read setup +6.9 ps at SS after the ECO.

Flat timing and the ECO's hold margin
-------------------------------------

A flat timing preview (``scripts/flat_timing.tcl``) ran on the views of the
first corridor top and of the partition, in the functional mode at FF. It
read the flow's own SPEF of each level (``views/wmb_top_FF.spef`` and
``views/wmb_bank_FF.spef``), not sign-off's extraction, so it is a preview
and not the flat timing of a signed-off layout. Its log
(``flat-func-FF.log``) reads::

    PASS flat setup func FF WNS 150.9 ps, TNS 0.0 ps, worst end u_response_arbiter.u_spare_gate.u_icg/ENA
    FAIL flat hold func FF WNS -2.8 ps, TNS -2.8 ps, worst end u_response_arbiter.noc_rsp_data[108]$_DFF_P_/SI

The ECO had padded that scan input to its 6 ps margin in the router's
timer. The ECO's hold margin (``eco_hold_margin``) is now 10 ps
(``2c3941c``).

Hold cells of the top
---------------------

The second top of this release has 39,262 cells, and its hold cells take
10.4% of the cell area (9,445 cells), against the specification's 8%.
Three groups hold most of them:

==================================================  =====
Hold cells on the paths                             Cells
==================================================  =====
landing register to the slots, response buffers     4,330
partition pins to the landing register              1,583
NoC inputs to the ingress registers                 1,533
==================================================  =====

The copies from the landing register into the slots run register to register
on one clock under separate clock gates. Commit ``3cc37bd`` drops the landing
copy, and the eight slots are written straight from the partition's pins.
The result of that change is measured in ``runs/release_1_3.rst``.

Results
-------

The partition, with the router's figures unless marked. Blank cells have no
figure.

=============================  ==================  ==================  ==================
Figure                         50% core            frozen, first       frozen, rebuilt
=============================  ==================  ==================  ==================
core, um                       172.260 x 86.400    164.808 x 82.620    164.808 x 82.620
die area, um2                  15,447              14,155.5            14,155.5
longest chain, 17 chains       632                                     632
utilization, final             54.4%               59.1%               59.5%
setup at SS                    +21.6 ps            +24.8 ps            +24.8 ps
hold at FF                     +4.3 ps             +4.0 ps             +8.4 ps
hold buffers                                       6.7%                7.4%
SLVT                                               4.7%                4.7%
sign-off slew                                      8 pins over         pass
sign-off setup, hold                                                   +26.0 ps, +7.2 ps
=============================  ==================  ==================  ==================

The rebuilt partition's figures are the ``FIGURE`` lines of
``build/wmb_bank/pnr/final.log`` (41,533 cells, 6,858.5 um2 of cell area). Its
global route left no overflow and detailed routing no violation, and its GDS
was written.

The top, in the router's timer:

============================  ===============  ===============  ===============  ===============
Figure                        50% partition    frozen, 2.70 um  corridor 5.40    second netlist
============================  ===============  ===============  ===============  ===============
global route overflow         29               21               16               27
stage's limit                 20               20 (A: 40)       20               30
detailed route violations     not run          0 (A)            0                0
setup at SS                   -14.5 ps (GR)    -45.2 ps (A)     -7.9 ps          +6.9 ps
hold at FF                                     -8.5 ps (A)      -4.9 ps          -12.7 ps
============================  ===============  ===============  ===============  ===============

GR marks a figure at global route, A one of trial A (its hold is in shift
mode). The sign-off figures of the corridor top are those of its slack run
above. The hold of the second netlist misses only at the abutted data-array
ports, which no cell can pad and which the ECO does not count. It counted no
miss. That top has SLVT at 8.3% and 69.1% utilization.

Not checked
-----------

- No sign-off run of the second top is in this record, and its hold at the
  data-array ports was read only by the router.
- The flat timing preview covered the functional mode at FF on the first
  corridor top and on the flow's own parasitics. No other mode or corner of
  it, and no flat timing of a top built with the 10 ps ECO margin, is in
  this record.
- Trials B and C ended at global route. The timing misses of trial A were
  not pursued, because the corridor was adopted instead.
- The 50% partition's cell area, overflow and route violations, and the
  sign-off slacks of the first frozen partition, were not kept.

Picture
-------

``img/top_place_5_congestion.png`` shows the first top around the frozen
partition at global route, with the 2.70 um corridor. Partitions are
outlined, SRAMs are yellow and gcells over capacity are red.
