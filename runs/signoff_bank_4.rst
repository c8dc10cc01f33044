Partition sign-off, fourth whole run
====================================

This is the whole sign-off run of the partition's second route
(`bank_route_2 <bank_route_2.rst>`_) after the locked limits gained the
outline frozen at RTL freeze as a goal on ``die_area_um2`` (at most
14,156 um2): ``signoff run signoff/wmb_bank.toml -j 6 --record``, folder
``build/signoff/wmb_bank``, on commit ``e25a80a``. The partition was rebuilt
from the committed flow on this machine first (``make handoff-bank``) and came
out with the figures of its earlier records. Later commits change scripts and
documents only. The run's inputs (RTL, constraints, netlist, DEF and GDS,
listed with their hashes in ``report.json``) are the same at the commit of the
top's whole run (`signoff_top_4 <signoff_top_4.rst>`_).

The verdict is ``SIGNOFF PASS wmb_bank``: 28 checks passed in 30 minutes, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
The new goal passes at 14,155.5 um2 (166.968 x 84.780 um). Every figure
equals that of `signoff_bank_3 <signoff_bank_3.rst>`_, so ``--record`` left
``runs/signoff.csv`` unchanged.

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

The shift workload's power and IR were not run again, since the layout is
unchanged: `signoff_bank_3 <signoff_bank_3.rst>`_ gives 17.81 mW and 0.149%
(``build/signoff/wmb_bank-shift``).
