Hold pads in the top's ECO (route_11)
======================================

Question
--------

Release 1.4's top met hold at FF in its own sign-off (+8.0 ps), but flat
timing of both netlists (``make targets-flat-timing``) failed hold at FF in
the functional mode: -0.9 ps at ``u_east_merge.u_odd_buffer.gen_slot[5].slot[44]``
SI (from ``scan_in[80]``) and -0.6 ps at ``u_east_merge.u_odd_buffer.offer_select[30]``
SI (from ``scan_in[83]``), TNS -1.5 ps. The ECO stage (``flow/eco.tcl``)
repairs hold to a margin of 10 ps at the top. Why did these ends stay short,
and what must the ECO keep so that flat timing passes?

What was read
-------------

The ECO log of release 1.4's top: the first round's hold repair inserted 540
cells and stopped with ``RSZ-0064`` at ``da0_req_data[60]``, a data-array
output that joins a partition pin by abutment and that no top cell can pad
(+1.1 ps, later +5.3 ps). In rounds 2 to 5 hold repair reported 49 to 185
ends under the margin and inserted 12, 0 and 0 cells: it works from its
worst end, and that end cannot move. Rounds 2 onward only counted ends under
0 ps, so the rounds ended with ends between 0 and 10 ps.

The router's timer on release 1.4's final top (one session of the router, four
scenes, the flow's extraction) read the two ends at +11.2 and +11.9 ps at FF,
over the margin, so the margin alone does not explain the miss.
``report_checks -format full_clock_expanded`` on that end in the router and
in a copy of the flat timing script (OpenSTA, sign-off's netlists and SPEF,
not committed) gave:

===============================  ====================  ======================
Item (FF, functional mode)       Router, top           Flat
===============================  ====================  ======================
budget's reference register      a top register,       a ``u_bank2`` register,
                                 307.3 ps              301.4 ps
data path, port to SI            68.3 ps               68.0 ps
capture clock at the SI flop     349.2 ps              355.1 ps
slack                            +11.2 ps              -0.9 ps
===============================  ====================  ======================

The constraints count the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``); with the partitions' registers in view
that register is a partition's, 5.9 ps earlier. Sign-off's extraction puts
the late gated branch of the strip's merge slots 5.9 ps later than the
router's does. The two add to the 12.1 ps between the two readings. The NoC
request inputs into ``u_ingress`` read the same in both (+22.9 router,
+23.1 flat at ``request_data[65]``).

What changed
------------

``flow/eco.tcl``: after hold repair in each round, each end that is not
abutted and stays under its hold margin gets one delay cell at its pin
(``insert_buffer -load_pins``, named ``hold_pad*``) where its setup slack
keeps the setup margin plus 60 ps; an end whose path starts at an input port
has its own margin (``eco_input_hold_margin``). The rounds go on while an end
that can be padded remains. The top's settings name ``HB1xp67_ASAP7_75t_R``
and an input margin of 22 ps (10 ps plus the 12 ps above). The partition
names no pad cell, so its ECO is unchanged (its final DEF is byte-identical,
sha256 ``7d561d9c7ca857e1...``).

A first run with the pads and the 10 ps margin alone added no cell: right
after each round's hold repair no end that could be padded stood under 10 ps
in the router's timer, though 140 ends did once the first round's routes were
extracted, and those were over the margin again after the next repair. The
layout came out byte-identical to release 1.4's, and the ends that flat
timing failed stayed as they were.

Result
------

Top rebuilt from its floorplan at 8 threads (6 min 13 s; the stages before
the ECO came out as in release 1.4). ECO: 27 pads in round 1, 29 in round 2,
none needed in round 3, no route violation; the NoC request inputs with less
than 70 ps of setup were left, as the log lists. Final stage in the router:
setup +1.9 ps at SS, hold +4.2 ps at FF (an abutted data-array port),
33,237 cells, 5.6% hold buffers, 6.6% SLVT.

Sign-off, whole, with ``--record`` (``signoff run signoff/wmb_top.toml -j 12
--record``, 77 min 47 s, at commit ``b1dc7a6``)::

    SIGNOFF OPEN wmb_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.7 ps at SS (``noc_req_data[6]`` into ``u_ingress``), hold +8.8 ps at
FF (a merge-slot SI from the slot before it), 258.20 mW, VDD 1.499% and VSS
1.512% (limit 1.6%), port skew 30.4 ps at SS (limit 41.7 ps); the two open
items are the two ``tool:`` rows, with the same 2,440 ports.

Flat timing on that run's netlists and parasitics (``make
targets-flat-timing``, each session alone): functional setup +5.0 ps at SS,
hold +37.8 ps at SS and +8.8 ps at FF; shift hold +37.8 ps at SS and +8.8 ps
at FF; all four pass. Own scripts on that layout: hold cells 5.549% of the
top's cell area (4,632 cells), SLVT 6.64%, channels 10.512 um, chains at
most 605 and 634 with the partitions', 87 chains shift as described, 48 of
48 track grids, 465 of 1,384 M6 tracks, 3,252 ports buffered.

Decision
--------

Adopted; this is the top of release 1.5 (``release_1_5.rst``).
