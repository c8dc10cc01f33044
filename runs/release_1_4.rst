Release 1.4: make signoff from a clean checkout
===============================================

This record holds the ``make signoff`` that release 1.4 rests on, run on a
fresh clone of commit ``b9775b0`` with an empty build folder and the
reference copy of the locked limits beside it, and the runs made in the
working tree on the same layouts. Release 1.4 carries the RTL of release 1.3
laid out again: the partition sized for 50% utilization, the chains of both
levels stitched by clock gate, and the top widened to match
(``runs/rebuild_1.rst``).

Command
-------

::

    make signoff SIGNOFF_CORES=8

It started at 19:03:20 UTC. When this record was written, at 21:30 UTC, it
had rebuilt both levels, run both levels' sign-off and both shift runs, and
was inside ``make -k targets``, in the last of the flat timing sessions; the
steps after it had not been reached. Its functional session at FF failed
hold with the working tree's figures (-0.9 ps, TNS -1.5 ps, at
``u_east_merge.u_odd_buffer.gen_slot[5].slot[44]`` SI). Those steps, and the parts of ``make -k targets``
after the point reached, were run in the working tree on the same layouts,
and their results are given below as such.

The layouts are the working tree's byte for byte: the final DEFs of both
levels have the same sha256 in both builds (partition ``7d561d9c7ca857e1...``,
top ``be75f00f56f6ef82...``), and every figure that the sign-off command
printed for either level is the same in both builds.

Steps
-----

====================================================  ==================================================================
Step                                                  Result
====================================================  ==================================================================
``make handoff-bank``, ``make handoff-top``           both levels to GDS and their views
``signoff run signoff/wmb_bank.toml``                 SIGNOFF PASS, 29 passed (lock and record among them)
``signoff run signoff/wmb_top.toml``                  SIGNOFF FAIL, 27 passed; failed: record; open: parasitics,
                                                      electrical (the two ``tool:`` rows)
shift runs of both levels (``--only power,ir``)       PARTIAL: partition 18.732 mW, top 95.443 mW, all four drops pass
``make -k targets``                                   area, cells, chains and slots pass (the slots on the top's
                                                      extracted parasitics); flat timing fails hold at FF, func
``make reset-sim``                                    not reached when recorded; PASS in the working tree
``make check-views``                                  not reached when recorded; 14 of 14 in the working tree
``make report-top-shift``                             not reached when recorded; ran in the working tree
====================================================  ==================================================================

The top's record check
----------------------

The top's rows of ``runs/signoff.csv`` at ``b9775b0`` were still those of
release 1.3, because the top's run with ``--record`` on this layout ran
beside the clean checkout's. The record check failed on the figures that the
new outline and the reset bound move:

.. code-block:: text

   FAIL  record       15 of 21 items passed, 0 s
         fail core_area_um2: 1.0081e+05, recorded as 93723 (within 1.87e+03)
         fail die_area_um2: 1.0269e+05, recorded as 95524 (within 1.91e+03)
         fail excepted_endpoints: 94, recorded as 78 (within 0.02)
         fail exceptions: 12, recorded as 10 (within 0.02)
         fail max_delays_ns: 1.363, recorded as 0.833 (within 0.0167)
         fail wire_length_um: 8.1636e+05, recorded as 7.7708e+05 (within 1.55e+04)

The working tree's whole run of the top with ``--record`` on the same layout
(``signoff run signoff/wmb_top.toml -j 6 --record``, commit ``b9775b0``)
wrote them, and gave::

    SIGNOFF OPEN wmb_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are committed in ``runs/signoff.csv`` (commit after
``b9775b0``); both open items are the two ``tool:`` rows of
``signoff/pending``, with the lines of earlier releases (2,440 of 36,508
loaded nets without parasitics at SS, TT and FF; 2,440 ports without a
buffer, the abutted data-array ports).

Figures
-------

Sign-off, both modes, SS, TT and FF:

=============================  ======================  ======================  ===============
Figure                         Partition               Top                     Limit
=============================  ======================  ======================  ===============
setup slack, SS                +26.9 ps                +0.6 ps                 0
hold slack, FF                 +10.8 ps                +8.0 ps                 0
port skew, ``clk``, SS         within limit            30.3 ps, 771 registers  41.7 ps
power, functional workload     49.86 mW                258.17 mW               none
VDD / VSS drop, functional     0.619% / 0.598%         1.499% / 1.512%         0.8%, 1.6%
power, shift workload          18.73 mW                95.44 mW                none
VDD / VSS drop, shift          0.181% / 0.192%         0.516% / 0.542%         0.8%, 1.6%
die area                       15,494.5 um2            102,685 um2             15,700; 102,686
cell area (sign-off)           6,673.4 um2             6,283.3 um2             none
wire length                    273,756 um              816,360 um              none
=============================  ======================  ======================  ===============

The shift-workload figures come from the working tree's runs
(``signoff run signoff/wmb_bank_shift.toml -j 3 --only power,ir`` and the
top's with ``-j 4``) on the same layouts.

Own scripts, run in the working tree on the same layouts and sign-off
outputs (``make -k targets`` in its parts, ``make targets-slot
SLOT_PARASITICS=extracted``, ``make reset-sim``, ``make check-views``,
``make report-top-shift``):

=============================  ==============================================================  ========
Script                         Result                                                          Verdict
=============================  ==============================================================  ========
``targets-area-bank``          50.03% placed (within 0.326), 53.02% final                      pass
``targets-area-top``           channels 10.512 um                                              pass
``targets-cells-bank``         SLVT 3.41%, hold cells 4.889% (4,139)                           pass
``targets-cells-top``          SLVT 6.65%, hold cells 5.526% (4,641)                           pass
``targets-chains-*``           632 partition, 605 top                                          pass
``targets-slot``               100.2 ps SS, 74.0 ps FF on extracted parasitics                 pass
``targets-flat-timing``        setup +5.9 ps SS; hold -0.9 ps at FF func on two scan inputs    **fail**
``targets-port-buffers``       3,252 switching ports buffered, 5 quiet ports excluded          pass
``targets-ir``                 func 0.774% + 1.890%, sum 2.648%; shift sum 0.917%              pass
``targets-scan-bank``          SCAN PASS, 17 chains                                            pass
``targets-scan-top``           SCAN PASS, 87 chains                                            pass
``targets-tracks``             48 of 48 grids                                                  pass
``targets-m6-bands``           465 of 1,384 tracks (33.6%) over each partition                 pass
``reset-sim``                  RESET SIM PASS, 0 unknown of 15 control outputs                 pass
``check-views``                14 of 14 sessions                                               pass
``report-top-shift``           worst scan_in hold 19.4 ps, scan_out hold 18.7 ps at FF         ran
=============================  ==============================================================  ========

The flat hold miss is listed in the README's *Status*: the two ends are
``u_east_merge.u_odd_buffer.gen_slot[5].slot[44]`` SI (-0.9 ps, from
``scan_in[80]``) and ``u_east_merge.u_odd_buffer.offer_select[30]`` SI
(-0.6 ps), in the functional mode, where ``scan_en`` is 0.

Against release 1.3
-------------------

=============================  ======================  ======================
Figure                         Release 1.3             Release 1.4
=============================  ======================  ======================
partition utilization, placed  54.64% (miss)           50.03%
partition die                  14,155.5 um2            15,494.5 um2
top die                        95,524 um2              102,685 um2
hold cells, partition          7.399%                  4.889%
hold cells, top                8.742% (miss)           5.526%
setup, partition / top, SS     +26.0 / +5.6 ps         +26.9 / +0.6 ps
hold, partition / top, FF      +7.2 / +7.8 ps          +10.8 / +8.0 ps
flat setup / hold              +24.2 / +4.8 ps         +5.9 / -0.9 ps (miss)
VDD drop, partition / top      0.783% / 1.581%         0.619% / 1.499%
power, partition / top         49.79 / 256.46 mW       49.86 / 258.17 mW
=============================  ======================  ======================

The top's setup margin at SS fell to +0.6 ps: its worst path is a NoC request
input into ``u_ingress``, whose registers sit on a gated branch that the
tree delivers before the budget's reference register, behind hold cells that
the ECO has stepped to faster ones as far as hold allows. The flat setup
margin fell with the reset bound's new partition share; its worst end is a
partition request-FIFO input.
