Partition sign-off, fifth and sixth whole runs
==============================================

These are two whole sign-off runs of the partition's second route
(`bank_route_2 <bank_route_2.rst>`_), each on the commit of a whole run of
the top (`signoff_top_4 <signoff_top_4.rst>`_), whose levels check reads
it: ``signoff run signoff/wmb_bank.toml -j 4 --record``, folder
``build/signoff/wmb_bank``, on commit ``5b7fd1e`` (34 minutes) and again on
commit ``87d668d`` (34 minutes). Between the two, only the top's sign-off
configuration changed. The partition was first rebuilt from the committed
flow on a new machine (``make handoff-bank``, 3.5 minutes from the RTL) and
came out with the figures of its earlier records: router setup +37.2 ps at
SS, hold +1.7 ps at FF, 38,463 cells and 6,145.5 um2.

Both runs give ``SIGNOFF PASS wmb_bank``: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Every
figure of both equals that of `signoff_bank_4 <signoff_bank_4.rst>`_, so
``--record`` left ``runs/signoff.csv`` unchanged.

============================  ==============================
Figure                        Value
============================  ==============================
die area (goal, at most)      14,155.5 um2 (14,156)
setup slack, worst            +41.7 ps (SS, both modes)
hold slack, worst             +1.3 ps (FF, both modes)
power (functional workload)   46.58 mW, of it 33.06 mW in the five SRAMs
IR drop                       0.62% (4.34 mV; limit 0.8%)
cell area                     6,145.5 um2, 38,463 cells
line and branch coverage      100%, 99.1%
mutants caught                90% (27 of 30), control 90%
============================  ==============================

The shift workload's power and IR ran once more on the rebuilt layout
(``signoff run signoff/wmb_bank_shift.toml -j 4 --only power,ir``, folder
``build/signoff/wmb_bank-shift``, commit ``5b7fd1e``): 17.81 mW and a drop of
0.149%, as before.

The folders of both runs were later emptied by a dry run of
``make signoff``, after the records had been written (see
`signoff_top_4 <signoff_top_4.rst>`_, *Run folders*).
