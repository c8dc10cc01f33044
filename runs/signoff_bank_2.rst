Partition sign-off, second whole run
====================================

The partition's layout is unchanged since `signoff_bank_1
<signoff_bank_1.rst>`_: its flow's stages found no input changed, and its
synthesis, rerun, wrote the same netlist byte for byte. Its whole sign-off run
was repeated (``signoff run signoff/wmb_bank.toml -j 4 --record``, folder
``build/signoff/wmb_bank``), because the top's checks and the project's own
scripts read its outputs, which had been cleared.

The verdict is again ``SIGNOFF PASS wmb_bank``: 27 checks passed, and
frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. Every figure in ``runs/signoff.csv`` is the same as in the first run
but the power, 46.5112 mW against 46.5118 mW.

============================  ==========
Figure                        Value
============================  ==========
setup slack, worst            +32.5 ps
hold slack, worst             +2.4 ps
power (functional workload)   46.51 mW
cell area                     6,093.2 um2
timed ends                    37,772
exceptions                    16, covering 584 ends
============================  ==========

The shift-mode power and IR run on the shift workload was repeated too
(``signoff run signoff/wmb_bank_shift.toml --only power,ir``, folder
``build/signoff/wmb_bank-shift``): 17.84 mW and a drop of 0.156%, both
checks passing.
