Release 1.1: make signoff from a clean checkout
===============================================

This record holds the one ``make signoff`` that release 1.1 rests on, run on
a fresh clone of commit ``f22d7f9`` with an empty build folder. From this
release ``make signoff`` builds both levels to GDS, applies the M6 band ECO
to the routed top (``runs/m6_eco_1.rst``), signs off the partition and the
ECO'd top whole, runs the shift workload's power and IR on both, every own
script, the view and model check, and the report of the top's shift timing.

Command
-------

The clone was made in a scratch folder, its ``build/`` a link to an empty
folder, and the run was started there::

    make signoff SIGNOFF_CORES=8

``SIGNOFF_CORES`` is 4 in ``tools/tools.mk``; the run gave the sign-off
command 8 of the machine's 15 cores, as release 1.0's did. The synthesis,
the router and the timing sessions ran at their committed thread counts.

It started at 03:23:45 UTC and ended at 06:02:01 UTC: 2 h 38 min 16 s of
wall time, with 20.8 GB as the largest resident set of any one process. It
exited with status 0. The sign-off command exits 0 on SIGNOFF OPEN too, so
the exit status says whether every step ran and none failed, not that both
levels are signed off; the verdicts are below.

Steps
-----

====================================================  =================  ============================================================
Step                                                  Wall time          Result
====================================================  =================  ============================================================
``make handoff-bank``: synthesis to GDS, the views    about 3 min        GDS, LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC
                                                                         func/shift
``make handoff-top``: the 1.0 top, the ECO, the       about 11 min       the same, the shift models SS/TT/FF, the partitions' GDS
top's GDS and views                                                      merged into the ECO'd top's
``signoff run signoff/wmb_bank.toml``                 about 14 min       SIGNOFF PASS, 28 passed
``signoff run signoff/wmb_top_eco.toml``              77 min             SIGNOFF OPEN, 28 passed; open: parasitics, electrical
``signoff run signoff/wmb_bank_shift.toml``           about 9 min        PARTIAL (power, ir): 17.812 mW, both pass
``--only power,ir``
``signoff run signoff/wmb_top_shift.toml``            about 27 min       PARTIAL (power, ir): 89.722 mW, both pass
``--only power,ir``
``make -k targets``                                   about 13 min       every script passes (below)
``make reset-sim``                                    under 1 min        RESET SIM PASS, 0 unknown control outputs
``make check-views``                                  about 2 min        14 of 14 sessions pass (8 views, 6 models)
``make report-top-shift``                             under 1 min        the scan ports against the forwarded clocks
====================================================  =================  ============================================================

The times come from the dates of the run's reports and logs and are
rounded.

The layouts
-----------

The clone rebuilt release 1.0's routed top byte for byte: its
``12_final.def`` has SHA-256 ``9b2e4493cdf61609...``, as in
``runs/release_1.rst``. The ECO stage printed the same lines as in
``runs/m6_eco_1.rst`` (19 straps cut, 2,341 cuts removed, routing check 0),
and its DEF (``34500ac9cc694e3c...``), netlist and SPEF are byte-identical to
those of the working build. Every view of both levels, the three shift
models included, is byte-identical to the working build's, and the
partition's final DEF and views to release 1.0's.

The sign-off runs
-----------------

The partition (``build/signoff/wmb_bank``)::

    SIGNOFF PASS wmb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top after the ECO (``build/signoff/wmb_top-eco``)::

    SIGNOFF OPEN wmb_top-eco (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, antenna, rebuilt, faults

The lock check was not applicable in either run: the clone stood in a
scratch folder with no reference copy of the locked limits beside it, so it
had nothing to compare. ``signoff lock`` in the working checkout, which has
that copy, passed (0 of 2 locked files missing or changed). Release 1.0's
clone had the copy beside it, so its partition run counted 29 passed with
the same checks.

The top's frozen check passed its 23 items, with 0 cells added, removed,
resized or moved and 2 nets rerouted (VDD and VSS). Its levels check read
the partition's run of the same clone and passed, and its record check
compared 18 figures with ``runs/signoff.csv`` and passed. Its two open
items, each on a row of ``signoff/pending`` whose reason starts with
``tool:``, printed exactly the lines of release 1.0::

    OPEN  parasitics   0 of 3 items passed, 2768 s
          fail SS: 2440 of 26803 loaded nets have no or partial parasitics (unrouted or open?): da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]
    OPEN  electrical   12 of 13 items passed, 2768 s
          fail port_buffers: 2440 ports meet logic with no buffer or pad between: da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]

Release 1.0 against release 1.1
-------------------------------

The 1.0 column is ``runs/release_1.rst``. Slack is in picoseconds, the worst
of each mode and corner as the sign-off command gives it.

=================================================  ======================  ======================
Figure (top)                                       1.0                     1.1
=================================================  ======================  ======================
M6 tracks free over each partition (four alike)    306 of 1,325 (23.1%)    450 of 1,325 (34.0%)
setup, func SS / TT / FF                           +3.5 / +106.8 / +162.3  +3.5 / +106.8 / +162.3
hold, func SS / TT / FF                            +30.4 / +14.0 / +2.3    +30.4 / +14.0 / +2.3
setup, shift SS / TT / FF                          +210.3 / +452.2 /       +210.3 / +452.2 /
                                                   +553.3                  +553.3
hold, shift SS / TT / FF                           +29.7 / +11.8 / +2.3    +29.7 / +11.8 / +2.3
power, functional workload                         239.1 mW                239.1 mW
IR drop, functional, VDD / VSS                     1.375% / 1.349%         1.477% / 1.350%
power, shift workload                              89.722 mW               89.722 mW
IR drop, shift, VDD / VSS                          0.526% / 0.459%         0.565% / 0.476%
IR at 1.25 times, top share, func / shift          1.718% / 0.657%         1.846% / 0.706%
IR at 1.25 times, sum, func / shift                2.493% / 0.834%         2.621% / 0.884%
DRC on the merged GDS (258 rules)                  0                       0
LVS                                                pass                    pass
frozen: cells added, removed, resized, moved       n/a                     0, 0, 0, 0
frozen: nets rerouted                              n/a                     2 (VDD, VSS)
=================================================  ======================  ======================

Setup and hold did not move by a tenth of a picosecond in any mode or
corner: the ECO touched no signal wire, and the extracted signal parasitics
are the same. The functional VDD drop rose by 0.10 points, at the same
point over ``u_bank3`` (617.436, 110.517 um), from 9.62 to 10.3 mV. The 15
removed VDD straps had tied the M7 straps together over the partitions, so
each partition's current now reaches the M8 mesh by fewer paths. VSS lost
only 4 straps, and its worst point stays at the queue SRAM in the strip. The
drop is still inside the top's 1.6%, and the 1.25-times shares inside 2.0%
and 3.0%.

The project's own scripts
-------------------------

``make -k targets`` ran every target script on the clone's layouts and the
sign-off runs' reports (``doc/signoff_scripts.rst``), and each passed. Every
figure but those of the IR script and the new M6 band script is the same as
in release 1.0:

=========================  ====================================================================
Script                     Result
=========================  ====================================================================
utilization                49.97% placed (target 50, within one outline step of 0.341 points)
channels                   11.016 um between each pair of partitions (at most 12)
SLVT share                 partition 3.73% of 38,463 cells, top 5.54% of 22,389 (at most 35%)
hold-buffer area           partition 7.430% (5,946 buffers), top 5.329% (2,854) (under 8%)
chain length               partition at most 585, top's own at most 631, partition chains at
                           the top at most 587 (at most 650)
shift clock slots          worst 114.6 ps at SS, 86.1 ps at FF (at most 150)
flat timing                func SS +20.0 / +24.3 ps, shift SS +48.2 / +24.3, func FF +170.2 /
                           +1.3, shift FF +421.3 / +1.3 (setup / hold); 621 unloaded, 1,160
                           abutted and 1,280 boundary drivers without parasitics, 0 other
port buffers               3,228 switching ports buffered, 5 quiet ports excluded, 0 unbuffered
IR at 1.25 times           func VDD 0.775% + 1.846% = 2.621%, VSS 0.627% + 1.688% = 2.314%;
                           shift VDD 0.177% + 0.706% = 0.884%, VSS 0.186% + 0.595% = 0.781%
scan shift, partition      SCAN PASS: 16 chains
scan shift, top            SCAN PASS: 75 chains
M6 bands                   450 of 1,325 tracks free over each partition (34.0%); 435 on the
                           top's own grid; partition metal 64 nm from what the abstract frees
=========================  ====================================================================

``make reset-sim``: both resets asserted from time 0, released at 52.7 ns,
15 control outputs checked over 473 core and 37 ring edges, none unknown
(``RESET SIM PASS``).

``make check-views`` read the eight view sessions, with the same slacks as
in release 1.0 (``runs/release_1.rst``), and the six top models
(``runs/shift_model_1.rst``), and all 14 passed. ``make report-top-shift``
gave the scan ports' slacks against the forwarded clocks of
``runs/shift_model_1.rst`` to the tenth of a picosecond.

Not run
-------

The sign-off command was not run with ``--release`` on the 1.1 layouts; on
the 1.0 layouts it gave the partition PASS and the top FAIL on the two
``tool:`` items alone (``runs/release_1.rst``). ``make targets-bad`` was not
part of this run; it ran in the working build on the same layouts and
rejected every bad input, the M6 band script's included (336 of 1,325
tracks on the 1.0 layout).
