Top level, strip trials after the half-merge registers
=====================================================

The top's RTL now registers each half merge's output, so that only two merged
response buses reach the centre. This run checks whether that brings the strip
down to the plan's 46 um (finding R10 of the design review). The top was
synthesized again (12,964 cells, 6,519 flops, against 11,561 and 5,965
before). The partitions are the routed ``wmb_bank`` of `bank_route_1
<bank_route_1.rst>`_, read as their abstract and slow-corner timing model.

Each trial is one placement and the placement's global route (the
``congestion-top`` target), with one placer seed, in ``build/wmb_top-exp``.
All other settings are those of `top_place_2 <top_place_2.rst>`_: the queue
SRAMs in one row on the die's south edge, 14 um pin channels, 9 um of rows kept
free under the partitions' pin edge, M6 obstructed over the partitions, a
placement density of 0.18 and 25% of the tracks held back on M2 to M7.

Results
-------

Overflow is in tracks over the adjusted capacity. The memory row column counts
the gcells over the SRAM row and its pin channels, up to the partitions.

==================================  =======  ==========  ========  ==========  ======
Trial                               Strip    Die height  Overflow  Memory row  WNS ps
==================================  =======  ==========  ========  ==========  ======
plan's strip                        46.44    131.22      656       567         +45.6
                                    48.06    132.84      52        46          +61.9
                                    50.22    135.00      64        48          +24.9
                                    52.38    137.16      54        50          +36.4
                                    54.00    138.78      34        24          +32.3
                                    56.16    140.94      17        15          +43.8
                                    60.48    145.26      3         0           +65.9
                                    62.10    146.88      21        18          +72.9
                                    64.26    149.04      2         2           +80.0
previous strip                      68.04    152.82      0         0           +75.8
SRAM row 2.2 um off the edge        48.06    132.84      93        72          +43.1
SRAM row 2.2 um off the edge        50.22    135.00      58        44          +47.8
5 um kept free under partitions     50.22    135.00      74        51          +60.1
pin channels of 16 um               52.38    137.16      30        25          +70.4
placement density 0.25              52.38    137.16      16        13          +64.7
==================================  =======  ==========  ========  ==========  ======

The registers take the centre's crossing nets from 1,000 to 1,150 down to
about the plan's count: at 48 to 56 um the overflow is 17 to 64 tracks, where
the previous netlist left 866 at 58 um. At 46.44 um the band above the SRAM
row is 16.28 um, and 567 of the 656 tracks of overflow lie in it, so the
plan's strip is short by about 2 um of band even with two merged buses.

From 48 um up, what remains sits in a few gcells at the east end of the SRAM
row (x 400 to 412 um, over ``u_queue.u_data3``) and on the die's south edge
under the row, where NoC pins in front of the SRAMs escape to the pin channels.
Over an SRAM only M5 to M7 are free, and the gcells there carried 7 wires on
a capacity of 6. Neither a larger gap under the row, nor narrower blockage
under the partitions helped. Wider pin channels and a denser placement halved
it at 52 um, but did not clear it.

Decision
--------

The strip stays at 68.04 um, the smallest that routes with zero overflow in
these trials. Strips of 60 and 64 um came within 3 tracks and might clear with
another seed, but the routed stages add several thousand clock, delay and hold
cells to the strip, so the flow keeps the margin of the strip that routed
clean. The die stays 701.352 x 152.820 um.

What failed or went unchecked
-----------------------------

Each trial ran with one seed. The congestion at the east SRAM comes from the
row's orientation: every SRAM has its pins on the west edge, so nets from the
east half cross ``u_queue.u_data3`` to reach its channel. Facing the eastern
SRAMs east would remove that crossing, and was not tried, because a mirrored
SRAM needs its pins checked on the routing tracks. The NoC pins' region in the
middle 220 um of the south edge was not changed.
