Top sign-off, fourth route
==========================

This is the whole sign-off run of the fourth top route (`top_route_4
<top_route_4.rst>`_): ``signoff run signoff/wmb_top.toml -j 12 --record``,
folder ``build/signoff/wmb_top``, on commit ``3d61626``, after the
partition's whole run of its second route (`signoff_bank_3
<signoff_bank_3.rst>`_). No row of ``signoff/pending`` covered sdc or IR any
more; the rows for parasitics and ``electrical:port_buffers`` (reasons
starting ``tool:``) stayed, and were tried again with this version of the
command (1.6d).

The run had not ended when this record was written: after 2 h 15 min every
check had reported but routing (whose router checker was still running),
levels, goals and record. Its verdict can only be ``SIGNOFF FAIL``, because
electrical fails on items that no row of ``signoff/pending`` covers; the
figures of ``runs/signoff.csv`` are written only when the run ends, so they
still hold the third route's run for the top.

========================  ======  ==================================================================
Check                     Result  Figures and lines
========================  ======  ==================================================================
lock, size, structure,    PASS    structure 7 of 7, after the ECO's port buffers were mended
design, equiv, rtl                (``build/lead/so-top-struct``)
bench, coverage           PASS    14 of 14, 3 of 3
gatesim, mutants          PASS    20 of 20, 2 of 2
placement, grid           PASS    4 of 4, 7 of 7
crossings                 PASS    5 of 5
drc                       PASS    3 of 3
lvs, macros               PASS    7 of 7, 11 of 11
power                     PASS    4 of 4
ir                        PASS    VDD 1.31% (9.19 mV), VSS 1.33% (9.34 mV), against 1.6%; 3.01% and
                                  2.30% on the third route
corners, slack            PASS    11 of 11, 42 of 42 (below)
parasitics                open    the 2,440 abutted data-array nets, a ``tool:`` row, still failing
                                  with this version
electrical                FAIL    slew on 90 pins at SS and 14 at TT, up to 509 ps against 320, on
                                  the scan enable tree; ``port_buffers`` on 2,441 ports: the 2,440
                                  abutted ones (``tool:`` row) and ``rst_n``
clocks, exceptions,       PASS    22 of 22, 3 of 3, 19 of 19
constrained
sdc                       PASS    21 of 21: every port budget, the data-array ports' too, counts
                                  from the mean clock arrival
routing, levels, goals,   none    had not reported after 2 h 15 min
record
========================  ======  ==================================================================

Timing, the worst slack of each session in picoseconds, read from the
session's reports:

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +3.5        +30.4
func   TT      +106.8      +14.0
func   FF      +162.3      +2.3
shift  SS      +210.3      +29.7
shift  TT      +452.2      +11.7
shift  FF      +572.5      +2.3
=====  ======  ==========  =========

What failed, and what was done
------------------------------

- **Slew on the scan enable tree.** Hold repair in the ECO had sized three
  load buffers and six rebuffers of the tree that reaches the SE pins,
  each driving 64 to 143 um of wire, into HB delay cells, after the ECO's own
  swap of such cells had run; the router's own view of slew did not flag
  them. The ECO now swaps them after each round's repairs and mends slew
  again (commit ``fb1722d``).
- **rst_n.** The ECO's new port buffers left out ports that reach a
  partition pin, and ``rst_n`` meets its synchronizers' reset pins beside
  ``u_bank3``'s. Only nets kept from repair and clock nets are left out now
  (``fb1722d``).

A rebuild of the top with both changes, in a scratch folder, buffered 13
ports, swapped 9 delay cells after the ECO's first round and left none on
more than 40 um of wire, with the router's timing unchanged. That layout has
not been through sign-off.

The shift-mode power and IR run on this layout
(``signoff run signoff/wmb_top_shift.toml --only power,ir``, folder
``build/signoff/wmb_top-shift``) passed: 89.72 mW and a drop of 0.526%
(0.699% on the third route).
