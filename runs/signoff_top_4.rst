Top sign-off, fifth route
=========================

These are the whole sign-off runs of the fifth top route (`top_route_5
<top_route_5.rst>`_), each after a whole run of the partition on the same
commit. Both levels were rebuilt from the committed flow on a new machine
first (``make handoff-bank``, then ``make gds-top``); the top's final DEF
came out byte-identical to the route's.

- **Run A**, commit ``5b7fd1e``: ``signoff run signoff/wmb_top.toml -j 11
  --record``, folder ``build/signoff/wmb_top``, 107 minutes, beside the
  partition's run `signoff_bank_5 <signoff_bank_5.rst>`_.
- **Run B**, commit ``87d668d``: the same command at ``-j 10``, after the
  partition's run on that commit. The only change is that the top's
  configuration now names the partition's GDS beside its LEF and Liberty.

Why run B
---------

Run A ended ``SIGNOFF OPEN wmb_top`` with nothing open but the two rows of
``signoff/pending`` whose reasons start with ``tool:``, but its levels check
had nothing to judge::

    N/A   levels       no macro is a hardened block with a gds and no netlist

Without its GDS the partition was a black box to the command: levels did
not hold the top to the partition's own run, and the top's functional power
counted each partition at its Liberty model's power, which is none (52.79 mW
for the whole block, of it 39.84 mW in the top's six SRAMs). The shift
workload's configuration already gave each partition its own run's power.
Named with its GDS, the partition is a hardened block. Three trial runs on
the route's layout, each with ``--only`` and a folder of its own, showed
what changes:

- ``--only levels,macros,lvs`` (``build/lead/so-top-levels``): levels passes
  (1 of 1), lvs traces the partition to its pins and takes its inside from
  the partition's run (7 of 7), macros 11 of 11.
- ``--only power,ir`` (``build/lead/so-top-ir-gds``): each partition counts
  with the 46.58 mW of its own run, 239.1 mW in all, and the top's drop rises
  from 1.31% to 1.37% on VDD (at ``u_bank3``) and from 1.33% to 1.35% on VSS,
  against 1.6%.
- ``--only power,ir`` of the shift workload (``build/lead/so-top-shift-ir-gds``).

Run A
-----

========================  ======  ==================================================================
Check                     Result  Figures and lines
========================  ======  ==================================================================
lock, size, structure,    PASS    structure 7 of 7, design 14 of 14, equiv 6 of 6, rtl 6 of 6
design, equiv, rtl
bench, coverage           PASS    14 of 14, 3 of 3
gatesim, mutants          PASS    20 of 20, 2 of 2
placement, grid           PASS    4 of 4, 7 of 7
crossings                 PASS    5 of 5
drc                       PASS    3 of 3, on 228 of the die's 1,136 windows
lvs, macros               PASS    7 of 7, 11 of 11
routing                   PASS    6 of 6: no marker, no open, no short
power                     PASS    52.79 mW (partitions counted at none, see above)
ir                        PASS    VDD 1.31% (9.19 mV), VSS 1.33% (9.34 mV), against 1.6%
corners, slack            PASS    11 of 11, 42 of 42 (below)
electrical                open    12 of 13: slew, capacitance and the rest pass in both modes;
                                  ``port_buffers`` on the 2,440 abutted ports alone (``tool:`` row)
parasitics                open    0 of 3: the 2,440 abutted nets alone at each corner (``tool:``
                                  row)
clocks, exceptions,       PASS    22 of 22, 3 of 3, 19 of 19
constrained
sdc                       PASS    21 of 21
goals                     PASS    3 of 3: die area 107,114.6 um2 (at most 107,115), throughput
                                  38.4 GB/s, read hit 12 cycles
levels                    N/A     the partition had no GDS in the configuration
========================  ======  ==================================================================

The verdict line::

    SIGNOFF OPEN wmb_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run printed for the two ``tool:`` rows, at each of SS, TT and FF
for parasitics::

    fail SS: 2440 of 26803 loaded nets have no or partial parasitics (unrouted or open?): da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more
    fail port_buffers: 2440 ports meet logic with no buffer or pad between: da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more

Both count exactly the 2,440 data-array ports that meet a partition pin by
abutment, and nothing else: ``rst_n`` and the slew of the scan enable tree,
which failed electrical in `signoff_top_3 <signoff_top_3.rst>`_, pass. So
both rows stay, each with its stand-in (``make targets-flat-timing`` and
``make targets-port-buffers``, both passing on this run's netlists:
`flat_4 <flat_4.rst>`_).

Timing, the worst slack of each session in picoseconds, read from the
run's figures:

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +3.5        +30.4
func   TT      +106.8      +14.0
func   FF      +162.3      +2.3
shift  SS      +210.3      +29.7
shift  TT      +452.2      +11.8
shift  FF      +553.3      +2.3
=====  ======  ==========  =========

The margins that the layout keeps are unchanged from the fourth route's run:
setup +3.5 ps at SS, hold +2.3 ps at FF, the top's hold buffers at 5.33% and
the partition's at 7.43%. The ECO's extra round that mended the scan enable
tree (`top_route_5 <top_route_5.rst>`_) spent neither.

Run B
-----

Run B took 102 minutes and gave::

    SIGNOFF OPEN wmb_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check of run A passed again with the same items and figures, but
for power and IR, and levels now passes::

    PASS  levels       1 of 1 items passed
          wmb_bank: build/signoff/wmb_bank/report.json says PASS

========================  ==============================  ==============================
Figure                    Run A                           Run B
========================  ==============================  ==============================
power, functional         52.79 mW                        239.1 mW (each partition at
                                                          46.58 mW, its own run's)
IR drop, VDD              1.31% (9.19 mV)                 1.37% (9.62 mV, at ``u_bank3``)
IR drop, VSS              1.33% (9.34 mV)                 1.35% (9.45 mV)
levels                    N/A                             PASS
setup, hold               +3.5 ps SS, +2.3 ps FF          +3.5 ps SS, +2.3 ps FF
========================  ==============================  ==============================

The two ``tool:`` rows printed the same lines as in run A. ``--record``
wrote run B's figures to ``runs/signoff.csv`` (power 239.1 mW). The shift
workload's power and IR ran on the same commit
(``signoff run signoff/wmb_top_shift.toml -j 4 --only power,ir``, folder
``build/signoff/wmb_top-shift``): 89.72 mW, VDD 0.526%, VSS 0.459%, the same
as before the change, since that configuration already gave each partition
its shift run's 17.81 mW.

On these reports ``make targets-ir`` passes every share at 1.25 times the
power: functional partition 0.775%, top 1.718%, sum 2.493% on VDD (2.313% on
VSS); shift 0.177%, 0.657% and 0.834%. Flat timing and the port-buffer
check on run B's netlists and parasitics gave the figures of
`flat_4 <flat_4.rst>`_ again.

Run folders
-----------

After this record, the targets and the pictures had been written from them,
a dry run of ``make signoff`` (``make -n``) emptied all four run folders
under ``build/signoff``, because a recipe line that names ``$(MAKE)`` runs
even under ``-n``, and the sign-off command empties its folder as it starts.
The figures stand in this record, in ``runs/signoff.csv`` and in the
targets' logs quoted here; the folders themselves must be made again by the
same commands before the top's levels check or ``make targets`` can read
them. The Makefile now names make through a variable in that recipe, and
``make -n signoff`` runs nothing (tried with a stand-in command that leaves
a file when it runs: none with the new recipe, one with the old).
