Bank partition, first whole sign-off
====================================

This is the first whole ``signoff`` run of ``wmb_bank`` that passes. It ran
on the layout of `bank_route_1 <bank_route_1.rst>`_ rebuilt from a fresh
synthesis of the RTL at commit ``df20369`` (pending-read table at four
slots), in both modes and with the power workload of ``test=workload``,
with ``signoff run signoff/wmb_bank.toml -j 4 --record``. The run took about 50
minutes, most of it in mutants (2,920 s) and the equivalence of the RTL with
the routed netlist (1,262 s).

An earlier whole run on the layout of the previous RTL failed three checks.
``rtl`` failed because the partition's RTL had changed after its netlist was
made, ``ir`` failed with 0.816% on VSS (limit 0.8%) under an SRAM clock buffer
at the end of a short row beside SRAM 0, and ``record`` had no row. The layout
was rebuilt from a new synthesis, the SRAM clock buffers now stand beside the
leaf buffers they copy, and this run wrote ``runs/signoff.csv``.

Result
------

::

    SIGNOFF PASS wmb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================================  ==================  ==============
Figure                                     Run                 Limit
=========================================  ==================  ==============
setup slack, func, SS                      +32.5 ps            0
hold slack, func, SS                       +19.7 ps            0
hold slack, func and shift, FF             +2.4 ps             0
setup slack, shift, SS                     +177.3 ps           0
static IR drop, VDD and VSS                0.538%, 0.531%      0.8%
power with the workload                    46.5 mW             none
DRC and router violations                  0, 0                0
line and branch coverage                   100%, 99.1%         90%, 90%
mutants caught, all and control            27 of 30, 18 of 20  26, 14
die                                        166.968 x 84.780    none yet
cells (synthesis, placed)                  28,535, 37,666      50,000
utilization after fill                     53.9%               none
=========================================  ==================  ==============

The checks, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  crossings    7 of 7 items passed, 592 s
    PASS  grid         7 of 7 items passed, 654 s
    PASS  macros       7 of 7 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1262 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  parasitics   3 of 3 items passed, 1626 s
    PASS  electrical   13 of 13 items passed, 1626 s
    PASS  slack        42 of 42 items passed, 1628 s
    PASS  corners      11 of 11 items passed, 1628 s
    PASS  power        4 of 4 items passed, 1676 s
    PASS  bench        13 of 13 items passed, 1713 s
    PASS  placement    4 of 4 items passed, 1717 s
    PASS  coverage     3 of 3 items passed, 1740 s
    PASS  clocks       16 of 16 items passed, 2625 s
    PASS  exceptions   3 of 3 items passed, 2625 s
    PASS  constrained  19 of 19 items passed, 2625 s
    PASS  sdc          21 of 21 items passed, 2627 s
    PASS  gatesim      18 of 18 items passed, 2639 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  ir           2 of 2 items passed, 2762 s
    PASS  mutants      2 of 2 items passed, 2920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wmb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What this run does not cover
----------------------------

Hold at FF passes by 2.4 ps, and every figure through an SRAM rests on the
project's own typical-only memory model, so those figures are estimates. Flat
timing across the hierarchy, the shift-mode power and IR run on random shift
data, and the shift clock slots are the top's and were not part of this run.
The utilization target of 50% is met at placement (49.9%); the clock tree and
hold repair take the final layout to 53.9%.
