Partition sign-off, third whole run
===================================

This is the whole sign-off run of the partition's second route
(`bank_route_2 <bank_route_2.rst>`_), whose data-array inputs carry 25 ps of
extra hold delay: ``signoff run signoff/wmb_bank.toml -j 6 --record``, folder
``build/signoff/wmb_bank``, on commit ``8cc7e07``. The first route had been
rebuilt on a new machine earlier the same day and passed again with the figures
of `signoff_bank_2 <signoff_bank_2.rst>`_.

The verdict is ``SIGNOFF PASS wmb_bank``: 27 checks passed, and frozen,
antenna, rebuilt, levels, goals, faults and record had nothing to judge. The
figures are in ``runs/signoff.csv``.

============================  ==============================
Figure                        Value
============================  ==============================
setup slack, worst            +41.7 ps (SS, both modes)
hold slack, worst             +1.3 ps (FF, both modes)
power (functional workload)   46.58 mW, of it 33.06 mW in the five SRAMs
IR drop                       0.62% (4.34 mV; limit 0.8%)
clock latency, skew           241 ps, 35 ps
cell area                     6,145.5 um2
timed ends                    37,772
exceptions                    16, covering 584 ends
line and branch coverage      100% (712 of 712), 99.1% (222 of 224)
mutants caught                27 of 30, control 18 of 20
============================  ==============================

The worst hold slack fell from +2.4 ps to +1.3 ps against the first route.
The drop at the functional workload, 0.62%, leaves 0.18 points of the
partition's 0.8%; at 1.25 times the power the project's own script reads it
against the 1.0% share (``make targets-ir``).

The shift-mode power and IR run on the shift workload
(``signoff run signoff/wmb_bank_shift.toml --only power,ir``, folder
``build/signoff/wmb_bank-shift``) gave 17.81 mW and a drop of 0.149%, both
checks passing.
