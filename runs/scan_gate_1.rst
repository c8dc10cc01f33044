Both levels, chains stitched by clock gate
==========================================

The release 1.3 top had 8,417 hold cells, 8.742% of its cell area, over the
specification's 8% (design review R31). About 4,340 of them padded the scan
inputs of the response buffers' slots, whose eight clock-gate domains a
chain stitched by location alone crossed every few flops: every crossing is
a scan-in path from a register under one gated branch of the tree to a
register under another, and sees the skew between the two branches. The
partition had 6,634 hold cells (7.399%), about 2,300 of them on scan inputs
of its request FIFO, data-array queue and fold registers.

These runs rebuilt both levels from the scan stitch onwards on the RTL of
release 1.3. Router figures come from its own timer with both corners of each
mode loaded; sign-off figures from ``signoff run ... --only
slack,electrical,clocks``. Run folders lie under ``build/``.

Stitch by clock gate (``fa68445``)
----------------------------------

``flow/scan_stitch.tcl`` still cuts each clock's flops into strips from west
to east, one chain each. Within a strip it now groups the flops by the net on
their clock pin (one clock gate, or the ungated clock), orders the groups
from west to east by their mean x, stitches each group up its west half and
down its east half, and reverses every second group, so that a group ends
near where the next begins (``scan_group_by_gate``, set on both levels). The
stitch logs give 727 groups in the partition's 17 chains and 314 in the
top's 19 (``scan_stitch.log``). Chain lengths do not change (631 and 632 in
the partition, 604 and 605 in the top).

Hold cells, counted by ``make targets-cells-bank targets-cells-top`` on the
final databases (the top's column after the ECO step below):

=========================  ====================  ====================
Level                      Release 1.3           Stitched by gate
=========================  ====================  ====================
partition, hold cells      6,634                 4,548
partition, share of area   7.399%                5.232%
top, hold cells            8,417                 2,245
top, share of area         8.742%                2.766%
=========================  ====================  ====================

What is left at the top is mostly on the NoC request inputs into
``u_ingress`` (1,084 cells on ``request_data``, ``request_mask`` and
``request_sector``), which the chains do not touch. Traced from each hold
cell to the pin it pads (``make hold-cells``), the hold cells on scan inputs
fell from 2,762 to 226 in the partition and from 5,523 to 200 at the top.
Most of the partition's rest pad the D inputs of the request FIFO and
data-array port slots (2,799), and 1,501 end at its output pins.

The longer scan wires cost routing. The partition's wire length went from
248,542 um to 270,610 um (sign-off figure ``wire_length_um``), and the top's
global route overflowed by 27 tracks against the settings' limit of 30 (17 in
release 1.3); detailed routing ended with no violation at both levels.

Sign-off's slack check on the partition passed (setup +30.2 ps at SS, hold
+11.2 ps at FF, against +26.0 and +7.2 in release 1.3). On the top it failed
one item::

    FAIL  slack        41 of 42 items passed, 749 s
            fail setup/func/SS: -0.001539 ns (at least 0), noc_rsp_ready to u_response_arbiter.u_output_gate.u_icg/ENA; 1 of 25134 endpoints miss, by 0.001539 ns in all

Hold passed in both modes at both corners.

The response port's output gate
-------------------------------

The enable of ``u_response_arbiter.u_output_gate`` comes from
``noc_rsp_ready`` through the port buffer (``BUFx3_ASAP7_75t_SL``, which the
ECO had already chosen) and one ``AO21x1_ASAP7_75t_SL``, 33 ps in all. The
input budget counts 450 ps from the mean clock arrival, which the budget's
reference pin gives at 581 ps at SS, while the gate's clock pin sees the
clock at 318 ps, and the gate needs 61 ps of setup. A single-corner session
at SS on the same layout with sign-off's SPEF read the path at -0.95 ps, with
190 ps of hold on the enable; the registers under the gate had at least
96 ps of setup on their outputs and 107 ps on their inputs, and 49.6 ps of
hold. The router's view of the same path after the ECO was +0.8 ps, inside
the ECO's setup margin of 10 ps, and timing repair had nothing left to change
on it.

``4851260`` gives the ECO one more step: where a clock gate's enable misses
the setup margin and has at least 50 ps of hold, it puts one buffer in front
of the gate's clock pin (``eco_gate_clock_buffer``, ``BUFx2_ASAP7_75t_R`` at
the top). The rebuilt top's ECO log::

    FIGURE eco_gate_clock_buffers 1: u_response_arbiter.u_output_gate.u_icg (enable -13.9 ps)
    FIGURE eco_round_1_port_buffers_faster 1: port_buffer_noc_rsp_ready BUFx3_ASAP7_75t_SL (-42.9 ps)
    ECO round 2: 0 ends miss setup, 0 miss hold, 0 pins miss slew

The router then read setup +6.2 ps at SS (``final.log``). Sign-off's slack
check on that top passed all 42 items; electrical was open on its
``tool:`` row alone.

Whole sign-off runs
-------------------

Both levels were then signed off whole on these layouts, each with
``--record`` (``signoff run signoff/wmb_bank.toml -j 6 --record``, then the
top with ``-j 12``), from the working tree of ``4851260``.

The partition: ``SIGNOFF PASS wmb_bank: 28 passed``, setup +30.2 ps at SS,
hold +11.2 ps at FF, 49.75 mW, static drop 0.590% on VDD and 0.527% on VSS
(0.774% and 0.783% in release 1.3), cell area 6,706.3 um2.

The top failed one check that release 1.3 passed::

    FAIL  clocks       19 of 22 items passed, 3305 s
            fail port_skew/func/SS/clk: 0.092995 ns (at most 0.041665), u_port_reset_sync.rst_n_sync$_DFF_PN0_/CLK at 0.638, mean 0.545; 5 of 772 port registers over
            fail port_skew/func/TT/clk: 0.061366 ns (at most 0.041665), u_port_reset_sync.rst_n_sync$_DFF_PN0_/CLK at 0.4751, mean 0.4138; 5 of 772 port registers over
            fail port_skew/func/FF/clk: 0.044459 ns (at most 0.041665), u_port_reset_sync.rst_n_sync$_DFF_PN0_/CLK at 0.3863, mean 0.3418; 1 of 772 port registers over
    SIGNOFF FAIL wmb_top (not signed off): 26 passed; failed: clocks; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed or stayed on its ``tool:`` row: setup +4.6 ps at SS,
hold +3.3 ps, 256.85 mW, static drop 1.556% on VDD and 1.493% on VSS. In
release 1.3 the same register stood 35 ps after the mean at SS, with no port
register over.

A single-corner session at SS on this layout with sign-off's SPEF shows the
cause: the tree builder hung both reset synchronizers (``u_port_reset_sync``,
``u_core_reset_sync``), ``u_response_arbiter.output_valid``,
``u_ingress.ready_q`` and ``u_ingress.valid_in`` on one leaf,
``clkbuf_leaf_38__12719_``, twelve buffers below the core clock's multiplexer
near the strip's centre, where these registers stand (x 311 to 331 um),
about 75 ps later than the mean of the port registers in that session.

A step of the ECO that moves such registers up their branch was tried and did
not work: the router's arrival at a clock pin is the latest over its modes,
which for the partitions' scan head and tail registers is a shift clock's
phase, so it took those registers for late ones and moved none of the five.
It was not kept.

A fault of the build surfaced here: the top's stages from the clock tree on
counted the partition's FF and TT timing views among their inputs by content
only, not as files to make first, so in these incremental builds they read
the views of release 1.3's partition while its LEF and SS view were new; the
partition's hand-off remade the FF and TT views afterwards, and sign-off read
those. A build from an empty folder makes every view first (``make signoff``
runs the partition's hand-off before the top), so the release runs are not
touched. The flow now makes those views before each top stage (``flow.mk``,
``routed_stage``).

Outcome
-------

The release layouts stay stitched by location. ``scan_group_by_gate`` is 0
on both levels and ``eco_gate_clock_buffer`` is empty at the top, so the
flow builds the layouts of release 1.3: with these settings both levels were
built again, and the final netlists and DEFs of both levels, the scan
descriptions and the partition's timing views and abstract are byte for byte
those of release 1.3's clean clone (``runs/release_1_3.rst``), so its
sign-off runs stand for this tree. The GDS files differ only in the date
that they carry. The stitch by clock gate
and the gate clock buffer stay in the flow for the next layout, which needs
the port registers of the top balanced on the new placement first (design
review R31).
