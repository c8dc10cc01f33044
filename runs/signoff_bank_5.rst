Partition sign-off, fifth whole run
===================================

This is the whole sign-off run of the partition's second route
(`bank_route_2 <bank_route_2.rst>`_) on commit ``5b7fd1e``, the commit of
the top's whole run (`signoff_top_4 <signoff_top_4.rst>`_), which reads it
in its levels check: ``signoff run signoff/wmb_bank.toml -j 4 --record``,
folder ``build/signoff/wmb_bank``. The partition was first rebuilt from the
committed flow on a new machine (``make handoff-bank``, 3.5 minutes from
the RTL) and came out with the figures of its earlier records: router setup
+37.2 ps at SS, hold +1.7 ps at FF, 38,463 cells and 6,145.5 um2.

The verdict is ``SIGNOFF PASS wmb_bank``: 28 checks passed in 34 minutes, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
Every figure equals that of `signoff_bank_4 <signoff_bank_4.rst>`_, so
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
