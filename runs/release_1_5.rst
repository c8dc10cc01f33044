Release 1.5: make signoff from a clean checkout
===============================================

This record holds the ``make signoff`` that release 1.5 rests on, run on a
fresh clone of commit ``0846697`` with an empty build folder and the
reference copy of the locked limits beside it. Release 1.5 is release 1.4
with hold pads in the top's ECO stage (``hold_pad_1.rst``); its RTL,
partition and floorplans are release 1.4's.

Command
-------

::

    make signoff SIGNOFF_CORES=8

It started at 23:30:03 UTC and ended with exit status 0 after 9,104 s
(2 h 31 min 44 s), every step run in the clone.

The layouts are the working tree's byte for byte: the final DEFs of both
levels have the same sha256 in both builds (partition
``7d561d9c7ca857e1...``, the same as release 1.4's; top
``d5f77bcfdb22c5a8...``).

Steps
-----

====================================================  ==================================================================
Step                                                  Result
====================================================  ==================================================================
``make handoff-bank``, ``make handoff-top``           both levels to GDS and their views
``signoff run signoff/wmb_bank.toml``                 SIGNOFF PASS, 29 passed (lock and record among them)
``signoff run signoff/wmb_top.toml``                  SIGNOFF OPEN, 28 passed (lock, levels and record among them);
                                                      open: parasitics, electrical (the two ``tool:`` rows)
shift runs of both levels (``--only power,ir``)       PARTIAL: partition 18.732 mW, top 95.447 mW, all four drops pass
``make -k targets SLOT_PARASITICS=extracted``         every script passes, flat timing in all four sessions
``make reset-sim``                                    RESET SIM PASS
``make check-views``                                  14 of 14 sessions pass
``make report-top-shift``                             ran; worst slacks in the table below
====================================================  ==================================================================

The top's run printed::

    SIGNOFF OPEN wmb_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Both open items are the two ``tool:`` rows of ``signoff/pending``, with the
lines of earlier releases (2,440 of 37,663 loaded nets without parasitics at
SS, TT and FF; 2,440 ports without a buffer, the abutted data-array ports).
Every figure of ``report.json`` of both levels equals the working tree's
but the simulation's run time. The record check compared the rows that the
working tree's run of the same layout wrote (``hold_pad_1.rst``).

Worst slacks of ``make report-top-shift`` over the four phases, in ps:

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      1932.7          89.2           2021.0           36.2
TT      2089.5          51.6           2131.1           30.6
FF      2175.3          28.5           2173.1           18.7
======  ==============  =============  ===============  ==============

Figures
-------

Sign-off, both modes, SS, TT and FF:

=============================  ======================  ======================  ===============
Figure                         Partition               Top                     Limit
=============================  ======================  ======================  ===============
setup slack, SS                +26.9 ps                +0.7 ps                 0
hold slack, FF                 +10.8 ps                +8.8 ps                 0
port skew, ``clk``, SS         within limit            30.4 ps, 771 registers  41.7 ps
power, functional workload     49.86 mW                258.20 mW               none
VDD / VSS drop, functional     0.619% / 0.598%         1.499% / 1.512%         0.8%, 1.6%
power, shift workload          18.73 mW                95.45 mW                none
VDD / VSS drop, shift          0.181% / 0.192%         0.516% / 0.542%         0.8%, 1.6%
die area                       15,494.5 um2            102,685 um2             15,700; 102,686
cell area (sign-off)           6,673.4 um2             6,288.3 um2             none
wire length                    273,756 um              816,392 um              none
=============================  ======================  ======================  ===============

Own scripts, in the clone:

=============================  ==============================================================  ========
Script                         Result                                                          Verdict
=============================  ==============================================================  ========
``targets-area-bank``          50.03% placed (within 0.326), 53.02% final                      pass
``targets-area-top``           channels 10.512 um                                              pass
``targets-cells-bank``         SLVT 3.41%, hold cells 4.889% (4,139)                           pass
``targets-cells-top``          SLVT 6.64%, hold cells 5.549% (4,632)                           pass
``targets-chains-*``           632 partition, 605 top                                          pass
``targets-slot``               100.2 ps SS, 74.0 ps FF on extracted parasitics                 pass
``targets-flat-timing``        setup +5.0 ps SS; hold +8.8 ps at FF, +37.8 ps at SS, both       pass
                               modes
``targets-port-buffers``       3,252 switching ports buffered, 5 quiet ports excluded          pass
``targets-ir``                 func 0.774% + 1.890%, sum 2.648%; shift sum 0.917%              pass
``targets-scan-bank``          SCAN PASS, 17 chains                                            pass
``targets-scan-top``           SCAN PASS, 87 chains                                            pass
``targets-tracks``             48 of 48 grids                                                  pass
``targets-m6-bands``           465 of 1,384 tracks (33.6%) over each partition                 pass
``reset-sim``                  RESET SIM PASS, 0 unknown of 15 control outputs                 pass
``check-views``                14 of 14 sessions                                               pass
``report-top-shift``           worst scan_in hold 28.5 ps, scan_out hold 18.7 ps at FF         ran
=============================  ==============================================================  ========

Against release 1.4
-------------------

=============================  ======================  ======================
Figure                         Release 1.4             Release 1.5
=============================  ======================  ======================
setup, top, SS                 +0.6 ps                 +0.7 ps
hold, top, FF                  +8.0 ps                 +8.8 ps
flat setup, SS                 +5.9 ps                 +5.0 ps
flat hold, FF, functional      -0.9 ps (miss)          +8.8 ps
hold cells, top                5.526% (4,641)          5.549% (4,632)
top cells (final)              33,190                  33,237
power, top                     258.17 mW               258.20 mW
scan_in hold at FF             19.4 ps                 28.5 ps
port skew, ``clk``, SS         30.3 ps                 30.4 ps
=============================  ======================  ======================

The partition and every figure of its runs are release 1.4's. The flat
setup margin fell by 0.9 ps at the same kind of end, a partition's
request-FIFO input (``u_bank0/u_request_fifo``); its cause was not traced.
The top has 4,632 hold cells with the 56 pads among them, against 4,641,
and 0.023 points more of its cell area in them; each round's hold repair
was not compared cell by cell.
