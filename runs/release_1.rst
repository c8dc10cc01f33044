Release 1.0: make signoff from a clean checkout, and the release runs
=====================================================================

This record holds the one ``make signoff`` that release 1.0 rests on, run on
a fresh clone of commit ``c28e800`` with an empty build folder, and the runs
of the sign-off command with ``--release`` on the layouts it built.

Command
-------

The clone was made beside the project's folder, its ``build/`` a link to an
empty folder, and the run was started there::

    make signoff SIGNOFF_CORES=8

``SIGNOFF_CORES`` is 4 in ``tools/tools.mk``; the run gave the sign-off
command 8 of the machine's 15 cores so that it would end sooner.
The count changes how many checks run side by side, not what they read. The
synthesis, the router and the timing sessions ran at their committed thread
counts.

It started at 19:41:15 UTC and ended at 22:12:30 UTC: 2 h 31 min 14 s of wall
time, with 17.9 GB as the largest resident set of any one process. It exited
with status 0. The sign-off command exits 0 on SIGNOFF OPEN too, so the exit
status of ``make signoff`` says that every step ran and none failed, not that
both levels are signed off; the verdicts are below.

Steps
-----

====================================================  =================  ============================================================
Step                                                  Wall time          Result
====================================================  =================  ============================================================
``make handoff-bank``: synthesis to GDS, the views    3 min 9 s          GDS, LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC
                                                                         func/shift
``make handoff-top``: the same for the top            10 min 15 s        the same, the partitions' GDS merged into the top's
``signoff run signoff/wmb_bank.toml``                 16 min 13 s        SIGNOFF PASS, 29 passed
``signoff run signoff/wmb_top.toml``                  79 min 38 s        SIGNOFF OPEN, 28 passed; open: parasitics, electrical
``signoff run signoff/wmb_bank_shift.toml``           7 min 22 s         PARTIAL (power, ir): 17.812 mW, both pass
``--only power,ir``
``signoff run signoff/wmb_top_shift.toml``            22 min 38 s        PARTIAL (power, ir): 89.722 mW, both pass
``--only power,ir``
``make -k targets``                                   about 9 min        every script passes (below)
``make reset-sim``                                    under 1 min        RESET SIM PASS, 0 unknown control outputs
``make check-views``                                  2 min 26 s         8 of 8 sessions pass
====================================================  =================  ============================================================

The times of the sign-off runs are the last check's time that each printed.
The flow's and the scripts' times come from the files' dates in the build
folder and are rounded.

The sign-off runs
-----------------

The partition (``build/signoff/wmb_bank``)::

    SIGNOFF PASS wmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``build/signoff/wmb_top``)::

    SIGNOFF OPEN wmb_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's levels check read the partition's run of the same clone and passed,
and its record check compared its 18 figures with ``runs/signoff.csv`` and
passed, as did the partition's. What the top's run printed for its two open
items, each on a row of ``signoff/pending`` whose reason starts with
``tool:``::

    OPEN  parasitics   0 of 3 items passed, 2299 s
          fail SS: 2440 of 26803 loaded nets have no or partial parasitics (unrouted or open?): da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]
    OPEN  electrical   12 of 13 items passed, 2300 s
          fail port_buffers: 2440 ports meet logic with no buffer or pad between: da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]

TT and FF printed the same line as SS. Both count the 2,440 data-array ports
that meet a partition pin by abutment, and nothing else, as in
`signoff_top_4 <signoff_top_4.rst>`_.

==============================  ==================================  ==================================
Figure                          wmb_bank                            wmb_top
==============================  ==================================  ==================================
setup, func SS                  +41.7 ps                            +3.5 ps
hold, FF (func and shift)       +1.3 ps                             +2.3 ps
power, functional workload      46.579 mW                           239.1 mW (partitions at 46.58 mW)
IR drop, functional, VDD / VSS  0.62% / 0.501%                      1.375% / 1.349%
power, shift workload           17.812 mW                           89.722 mW
IR drop, shift, VDD / VSS       0.142% / 0.149%                     0.526% / 0.459%
line and branch coverage        100%, 99.1%                         100%, 99.4%
mutants, all and control        27 of 30, 18 of 20                  27 of 30, 19 of 20
cells, synthesized              28,535                              12,964
cell area, final                6,145.5 um2                         3,760.2 um2
==============================  ==================================  ==================================

The mutants that survived are given in ``doc/test_plan.rst``, *Coverage and
mutants*.

The project's own scripts
-------------------------

``make -k targets`` ran every target script on the clone's layouts and the
sign-off runs' reports (``doc/signoff_scripts.rst``), and each passed:

=========================  ====================================================================
Script                     Result
=========================  ====================================================================
utilization                49.97% placed (target 50, within one outline step of 0.341 points),
                           54.24% final
channels                   11.016 um between each pair of partitions (at most 12)
SLVT share                 partition 3.73% of 38,463 cells, top 5.54% of 22,389 (at most 35%)
hold-buffer area           partition 7.430% (5,946 buffers), top 5.329% (2,854) (under 8%)
chain length               partition at most 585, top's own at most 631, partition chains at
                           the top at most 587 (at most 650)
shift clock slots          worst 114.6 ps at SS, 86.1 ps at FF (at most 150), wires estimated
                           from placement
flat timing                func SS +20.0 / +24.3 ps, shift SS +48.2 / +24.3, func FF +170.2 /
                           +1.3, shift FF +421.3 / +1.3 (setup / hold); 621 unloaded, 1,160
                           abutted and 1,280 boundary drivers without parasitics, 0 other
port buffers               3,228 switching ports buffered, 5 quiet ports excluded, 0 unbuffered
IR at 1.25 times           func VDD 0.775% + 1.718% = 2.493%, VSS 0.627% + 1.687% = 2.313%;
                           shift VDD 0.177% + 0.657% = 0.834%, VSS 0.186% + 0.573% = 0.760%
scan shift, partition      SCAN PASS: 16 chains, 841 random bits
scan shift, top            SCAN PASS: 75 chains on 4 shift clocks, 887 random bits; the
                           forwarded clocks 1.000, 2.000 and 3.000 ns after scan_clk_out[0]
=========================  ====================================================================

``make reset-sim`` (four-state reset simulation of the top): both resets
asserted from time 0, released at 52.7 ns, 15 control outputs checked over
473 core and 37 ring edges, none unknown (``RESET SIM PASS``).

``make check-views`` read each level's views in fresh sessions:

========  =====  ======  =========  ========
Level     Mode   Corner  Setup WNS  Hold WNS
========  =====  ======  =========  ========
wmb_bank  func   SS      +37.4      +18.2
wmb_bank  func   FF      +144.6     +1.6
wmb_bank  shift  SS      +229.7     +34.0
wmb_bank  shift  FF      +407.4     +9.7
wmb_top   func   SS      +2.1       +30.8
wmb_top   func   FF      +164.6     +1.7
wmb_top   shift  SS      +199.6     +35.8
wmb_top   shift  FF      +563.3     +8.6
========  =====  ======  =========  ========

Against the earlier runs
------------------------

The clone's final DEF, final netlist and every view (LEF, Liberty and SPEF of
each corner, SDC of each mode, the view netlist) of both levels are
byte-identical to those of the stage-by-stage builds that
`signoff_bank_5 <signoff_bank_5.rst>`_ and `signoff_top_4 <signoff_top_4.rst>`_
judged (the top's final DEF has SHA-256 ``9b2e4493cdf61609...`` in both). The
two GDS files of each level have the same size; 1,236 bytes of the
partition's differ, starting with the library's date record, and KLayout's
layout comparison finds the same cells and shapes in both, at both levels.

Every figure of the sign-off runs, the target scripts and the view check is
the same as in those runs, ``runs/flat_4.rst`` and ``runs/views_1.rst``. The
two differences:

- The top's whole run has 28 checks passed, not 27: its record check now
  passes (the earlier run B wrote the record and so did not compare it).
- The top's mutants are 27 of 30 and 19 of 20, against 26 of 30 and 18 of 20
  in the function runs of commits ``b0dc574`` and ``b2c4359``, before the
  pending-read table was sized at four slots and the shift workload run was
  added (``doc/test_plan.rst``, *Coverage and mutants*, now gives the
  release's figures).

``make ir-maps`` and ``make scan-description`` on the clone's runs gave files
byte-identical to the committed ``doc/img/ir_*.png`` and
``doc/scan_description.txt``.

The release runs
----------------

Both levels were run once more with the release bars, on the clone's
layouts and with ``--out`` folders of their own, so that the whole runs'
folders stayed as they were:

- ``signoff run signoff/wmb_bank.toml --release -j 4 --out
  build/signoff-release/wmb_bank``, beside the top's whole run of
  ``make signoff``: 19:58:07 to 20:27:52 UTC. Every check and every note was
  the same as in the whole run::

      SIGNOFF PASS wmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/wmb_top.toml --release -j 6 --out
  build/signoff-release/wmb_top``, beside the shift workload's runs and the
  target scripts: 21:30:57 to 22:41:14 UTC. Under the release bars an open
  item fails, so the two items that the whole run gave as open on the
  ``tool:`` rows failed, with the same lines, and every other check passed
  with the same items::

      FAIL  parasitics   0 of 3 items passed, 1796 s
      FAIL  electrical   12 of 13 items passed, 1796 s
      SIGNOFF FAIL wmb_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The lines that stand open at release are the two ``tool:`` rows of
``signoff/pending``:

- ``wmb_top:parasitics:*``: 2,440 of 26,803 loaded nets without parasitics
  at SS, TT and FF, exactly the data-array ports that join the partitions'
  pins by abutment, where the top has no wire. Stand-in: ``make
  targets-flat-timing`` (above).
- ``wmb_top:electrical:port_buffers``: the same 2,440 ports, whose buffers
  stand inside the partitions. Stand-in: ``make targets-port-buffers``
  (above).

The sign-off command with ``--release --record`` refuses to run (``CI and
releases compare figures with the record; write it in a run of your
own``), so ``runs/signoff.csv`` keeps the figures of the earlier recorded
runs; the record checks of this record's four whole and release runs
compared their figures with it and passed.
