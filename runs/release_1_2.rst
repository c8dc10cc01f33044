Release 1.2: make signoff from a clean checkout
===============================================

This record holds the one ``make signoff`` that release 1.2 rests on, run on
a fresh clone of commit ``c959422`` with an empty build folder, and the
sign-off command's ``--release`` runs on its layouts. From this release
``make signoff`` builds both levels to GDS with the rebuilt top of
``runs/top_place_4.rst`` and ``runs/signoff_top_5.rst``, signs off the
partition and the top whole under ``signoff/wmb_bank.toml`` and
``signoff/wmb_top.toml``, runs the shift workload's power and IR on both,
every own script, the view and model check, and the report of the top's
shift timing. There is no ECO stage any more.

Command
-------

The clone was made in a scratch folder, its ``build/`` a link to an empty
folder, with the reference copy of the locked limits beside it, so that the
lock check compares both levels' configurations and ``tb/``. The run was
started there::

    make signoff SIGNOFF_CORES=8

``SIGNOFF_CORES`` is 4 in ``tools/tools.mk``; the run gave the sign-off
command 8 of the machine's 15 cores. The synthesis, the router and the
timing sessions ran at their committed thread counts.

It started at 15:23:52 UTC and ended at 17:27:04 UTC: 2 h 3 min 12 s of
wall time. It exited with status 2: every step ran to its end, and one own
script failed, the flat timing session of the functional mode at FF
(below). The sign-off command exits 0 on SIGNOFF OPEN too, so the exit
status says whether every step ran and none failed, not that both levels
are signed off; the verdicts are below.

Steps
-----

====================================================  =================  ============================================================
Step                                                  Wall time          Result
====================================================  =================  ============================================================
``make handoff-bank``: synthesis to GDS, the views    about 2 min        GDS, LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC
                                                                         func/shift
``make handoff-top``: the top to GDS, its views       about 9 min        the same, the shift models SS/TT/FF, the partitions' GDS
                                                                         merged into the top's
``signoff run signoff/wmb_bank.toml``                 about 11 min       SIGNOFF PASS, 29 passed
``signoff run signoff/wmb_top.toml``                  61 min             SIGNOFF OPEN, 28 passed; open: parasitics, electrical
``signoff run signoff/wmb_bank_shift.toml``           about 7 min        PARTIAL (power, ir): 17.812 mW, both pass
``--only power,ir``
``signoff run signoff/wmb_top_shift.toml``            about 19 min       PARTIAL (power, ir): 90.395 mW, both pass
``--only power,ir``
``make -k targets``                                   about 10 min       every script passes but the flat timing of the functional
                                                                         mode at FF, which fails hold by 11.1 ps (below)
``make reset-sim``                                    under 1 min        RESET SIM PASS, 0 unknown control outputs
``make check-views``                                  about 3 min        14 of 14 sessions pass (8 views, 6 models)
``make report-top-shift``                             under 1 min        the scan ports against the forwarded clocks
====================================================  =================  ============================================================

The times come from the dates of the run's log and reports and are rounded.

The layouts
-----------

The partition's final DEF (SHA-256 ``698bdba427864ccf...``), database,
netlist, LEF, Liberty models, SPEF, constraints and chain description are
byte-identical to release 1.1's, and its GDS differs from release 1.1's only
in the date fields of its library and structure headers. The top's final
DEF (``d1221c861ea94812...``) is byte-identical to that of the working build
of commit ``63bd57e`` from which ``runs/signoff_top_5.rst`` was measured.

The sign-off runs
-----------------

The partition (``build/signoff/wmb_bank``)::

    SIGNOFF PASS wmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``build/signoff/wmb_top``)::

    SIGNOFF OPEN wmb_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The lock check ran in both and passed: 0 of 11 locked files missing or
changed, ``tb/`` among them, 0 pending rows off the locked list, and the
locked limits included. The top's levels check read the partition's run of
the same clone and passed; its goals check passed the locked die-area bound
(at most 107,115 um2) and the configuration's own (95,524 um2, at most
95,525); its record check compared 18 figures with ``runs/signoff.csv``
and passed. Its two open items, each on a row of ``signoff/pending`` whose
reason starts with ``tool:``, name the same 2,440 data-array ports as in
release 1.1; only the count of loaded nets around them changed with the
layout (27,627, against 26,803)::

    OPEN  parasitics   0 of 3 items passed, 1701 s
          fail SS: 2440 of 27627 loaded nets have no or partial parasitics (unrouted or open?): da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]
    OPEN  electrical   12 of 13 items passed, 1701 s
          fail port_buffers: 2440 ports meet logic with no buffer or pad between: da0_req_addr[0], da0_req_addr[10], da0_req_addr[11], da0_req_addr[12], da0_req_addr[13] and 2435 more [open: tool: ...]

The top's worst slacks, in ps:

======  =====  ======  ======  ======
Mode    Check  SS      TT      FF
======  =====  ======  ======  ======
func    setup  +9.2    +101.7  +151.2
func    hold   +25.8   +12.5   +0.7
shift   setup  +194.8  +413.9  +523.0
shift   hold   +29.8   +12.6   +0.8
======  =====  ======  ======  ======

Its static drop on the functional workload (239.5 mW) is 1.486% on VDD,
at ``u_queue.u_control.u_mem``, and 1.385% on VSS, at
``u_queue.u_sector.u_mem``, both queue SRAMs of the strip, against 1.6%.
Its port skew is at most 26.7 ps in the functional mode (limit 41.7 ps) and
47.9 ps in shift mode (limit 200 ps); DRC on the merged GDS finds nothing
(311,999 markers in the 16 rules that stock blocks break too, which the
command does not judge), and LVS passes.

With ``--release``
------------------

The sign-off command was run with ``--release`` on both levels' layouts of
the clone, each with its own output folder, beside the tail of the run
above:

.. code-block:: text

   signoff run signoff/wmb_bank.toml --release -j 6 --out build/signoff/wmb_bank-release
   SIGNOFF PASS wmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/wmb_top.toml --release -j 6 --out build/signoff/wmb_top-release
   FAIL  parasitics   0 of 3 items passed, 1437 s
   FAIL  electrical   12 of 13 items passed, 1438 s
   SIGNOFF FAIL wmb_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may be open, so the two ``tool:`` items fail,
with the same lines as above; every other check passed in both runs, with
the same figures as the runs of ``make signoff``. The partition took 16 min
and the top 57 min. Release 1.1 did not run ``--release``; release 1.0's top
gave the same two failures (``runs/release_1.rst``).

Release 1.1 against release 1.2
-------------------------------

The 1.1 column is ``runs/release_1_1.rst``. Slack is in picoseconds, the
worst of each mode and corner as the sign-off command gives it.

=================================================  ======================  ======================
Figure (top)                                       1.1                     1.2
=================================================  ======================  ======================
die                                                700.920 x 152.820 um    699.192 x 136.620 um
die area                                           107,115 um2             95,524 um2 (-10.8%)
core area                                          105,275 um2             93,723 um2
strip height                                       68.04 um                51.84 um
channels                                           11.016 um               10.440 um
strip utilization: cells and taps over the core    8.4% (3,959 of          11.2% (4,016 of
outside partitions and SRAMs                       47,249 um2)             35,696 um2)
M6 tracks free over each partition, top's grid,    0 of 1,325 (435 over    450 of 1,325 (34.0%)
across the die                                     the partition alone)
partitions on the top's track grids                M1 to M3 in y; all in   all 48 grids
                                                   x
setup, func SS / TT / FF                           +3.5 / +106.8 / +162.3  +9.2 / +101.7 / +151.2
hold, func SS / TT / FF                            +30.4 / +14.0 / +2.3    +25.8 / +12.5 / +0.7
setup, shift SS / TT / FF                          +210.3 / +452.2 /       +194.8 / +413.9 /
                                                   +553.3                  +523.0
hold, shift SS / TT / FF                           +29.7 / +11.8 / +2.3    +29.8 / +12.6 / +0.8
power, functional workload                         239.1 mW                239.5 mW
IR drop, functional, VDD / VSS                     1.477% / 1.350%         1.486% / 1.385%
power, shift workload                              89.722 mW               90.395 mW
IR drop, shift, VDD / VSS                          0.565% / 0.476%         0.531% / 0.458%
IR at 1.25 times, top share, func / shift          1.846% / 0.706%         1.858% / 0.663%
IR at 1.25 times, sum, func / shift                2.621% / 0.884%         2.633% / 0.841%
cells                                              22,389                  23,213
cell area                                          3,760.2 um2             3,844.0 um2
hold-buffer share of cell area                     5.329% (2,854)          4.985% (2,760)
SLVT share of cells                                5.54%                   5.96%
DRC on the merged GDS                              0                       0
LVS                                                pass                    pass
=================================================  ======================  ======================

Setup at SS rose from +3.5 to +9.2 ps: the worst path is the same kind, an
input port into a clock gate's enable, and the ECO now gives its port buffer
the fastest SLVT buffer (``runs/signoff_top_5.rst``). Hold at FF fell from
+2.3 to +0.7 ps: in release 1.1 the worst was at a data-array port, whose
partition clock pin the balance now sets earlier (those ports hold 23 to
40 ps at FF in an OpenROAD session on sign-off's database); the worst is now
between registers of the strip, which the router's extraction reads some
5 ps better than sign-off's, and which the ECO pads only to 6 ps in the
router's timing. Setup at FF and in shift mode fell with the shorter strip
and the clock pins moved earlier, far from any bound. The functional VDD
drop rose by 0.009 points and its worst point moved from over ``u_bank3``
(1.1, after the ECO had cut the M6 straps there) to a queue SRAM of the
strip (VSS was there in 1.1 too). Over the partitions the M7 straps are tied
again by the partitions' own M6 straps, which they land on, and by the M8
pairs. Why the strip's worst point rose from 1.350% to 1.385% on VSS was not
analysed; the row of queue SRAMs is the same, the strip 16.2 um shorter and
its cells 11.2% of its free area against 8.4%.

The project's own scripts
-------------------------

``make -k targets`` ran every target script on the clone's layouts and the
sign-off runs' reports (``doc/signoff_scripts.rst``). All passed but one
session of the flat timing:

=========================  ====================================================================
Script                     Result
=========================  ====================================================================
utilization                49.97% placed (target 50, within one outline step of 0.341 points)
channels                   10.440 um between each pair of partitions (at most 12)
SLVT share                 partition 3.73% of 38,463 cells, top 5.96% of 23,213 (at most 35%)
hold-buffer area           partition 7.430% (5,946 buffers), top 4.985% (2,760) (under 8%)
chain length               partition at most 585, top's own at most 631, partition chains at
                           the top at most 587 (at most 650)
shift clock slots          worst 94.1 ps at SS, 72.4 ps at FF (at most 150)
flat timing                **FAIL** in one of four sessions: func SS +37.8 / +4.9 ps, shift SS
                           +131.4 / +24.3, func FF +167.0 / **-11.1** (243 ends), shift FF
                           +463.2 / +0.8 (setup / hold); 621 unloaded, 1,160 abutted and
                           1,280 boundary drivers without parasitics, 0 other
port buffers               3,228 switching ports buffered, 5 quiet ports excluded, 0 unbuffered
IR at 1.25 times           func VDD 0.775% + 1.858% = 2.633%, VSS 0.627% + 1.732% = 2.358%;
                           shift VDD 0.177% + 0.663% = 0.841%, VSS 0.186% + 0.573% = 0.759%
scan shift, partition      SCAN PASS: 16 chains
scan shift, top            SCAN PASS: 75 chains
track alignment            48 of 48 grids of the four partitions on the top's
M6 bands                   450 of 1,325 tracks free across the die over each partition (34.0%),
                           on the top's own grid; partition metal 64 nm clear
=========================  ====================================================================

The flat timing at FF in the functional mode fails hold on 243 ends, all
registers of ``u_ingress`` behind the NoC request ports, worst
``noc_req_data[20]`` into ``u_ingress.request_data[20]`` at -11.1 ps. Flat
timing counts the port budgets from the mean clock arrival over every
register of the block, the partitions' 35,088 with the top's 6,433. The
balance of the partitions' clock pins (``runs/signoff_top_5.rst``) moved
them earlier, and at FF the partitions' registers now arrive at 327.5 ps on
the mean and the top's at 345.3 ps, so the flat mean (330.3 ps) and its
reference register (a register of ``u_bank1``, at 308.9 ps early) lie some
15 ps before the top's own, which sign-off and the port budgets of the
integration notes count from. Counted from the top's own reference these
input paths hold +3.3 ps at worst (an OpenROAD session on the sign-off
database and parasitics, outside the repository): the ``u_ingress``
registers are clocked late on their
gate's branch (369.5 ps against the mean of 345.3 ps), and the top's view
session reads the same ends at -2.7 ps (below). In release 1.1, whose
balance counted the outputs from the reference's late arrival and so set
the partitions' pins later, flat hold at FF was +1.3 ps (the partitions'
lead over the top's registers was not measured then). The failure stays open: the next layout should pad
the top's input ports for the partitions' lead, or balance the partitions
with both references in view. No sign-off check judges flat timing.

``make reset-sim``: both resets asserted from time 0, released at 52.7 ns,
15 control outputs checked over 473 core and 37 ring edges, none unknown
(``RESET SIM PASS``).

``make check-views`` read the eight view sessions and the six top models,
and all 14 passed; the check judges that each view reads alone and times
every mode, and reports the slacks without judging them:

========  =====  ======  ========  ========
Level     Mode   Corner  Setup ps  Hold ps
========  =====  ======  ========  ========
wmb_bank  func   SS      +37.4     +18.2
wmb_bank  func   FF      +144.6    +1.6
wmb_bank  shift  SS      +229.7    +34.0
wmb_bank  shift  FF      +407.4    +9.7
wmb_top   func   SS      +10.3     +28.1
wmb_top   func   FF      +159.6    -2.7
wmb_top   shift  SS      +192.7    +33.4
wmb_top   shift  FF      +514.7    +10.8
========  =====  ======  ========  ========

The top's functional session at FF reads -2.7 ps of hold on
``u_ingress.request_data[20]`` and its neighbours: the view SDC gives the
port budgets as plain values against the reference that the router
resolved, which lies a few ps off sign-off's. The partition's figures are
release 1.1's.

``make report-top-shift`` timed the scan ports on the full top against the
forwarded clocks; the worst of each corner is in the integration notes.

Not run
-------

``make targets-bad`` was not part of the run; it ran afterwards in the
same clone, on the same layouts, brought up to commit ``1e8fc41`` (the
committed case of release 1.1's abstract for the M6 band script, and the
port-buffer cut moved from ``rst_n``, which meets an inverter in this top,
to the ECO's buffer at ``noc_rsp_ready``; a first attempt at ``5dad79e``
stopped at that cut). Every script rejected its bad input, among them:

.. code-block:: text

   FAIL port buffers 1 of 3228 switching ports unbuffered: noc_rsp_ready
   FAIL tracks: u_bank0 M4 Y 24 nm off (pitch 48 nm), u_bank0 M5 Y 24 nm off (pitch 48 nm), u_bank0 M6 Y 8 nm off (pitch 64 nm), ...
   FAIL tracks: u_bank1 M1 Y 8 nm off (pitch 36 nm), u_bank1 M2 Y 8 nm off (pitch 270 nm, 7 tracks a period), ...
   FAIL m6 bands: under 33.3% of the M6 tracks free across the die: u_bank0 0 of 1325 (0.0%), ...
   FAIL m6 bands: under 33.3% of the M6 tracks free across the die: u_bank0 420 of 1325 (31.7%), ...
   targets-bad: every script rejected its bad input

The first M6 band line is release 1.1's case, the second the copy of this
top with one strap piece in a channel.

Release 1.1 rebuilt
-------------------

Release 1.1's top is rebuilt from its release commit, since the M6 band ECO
stage has left main. A fresh clone of ``f22d7f9`` with an empty build folder
ran ``make handoff-bank`` and then ``make m6-eco-top lef-top`` (at 6 router
threads; ``make m6-eco-top`` alone had stopped at the top's clock tree for
want of the partition's FF and TT models, which ``make signoff`` builds
first). The routed 1.0 top (``12_final.def``, ``9b2e4493cdf61609...``) and
the ECO'd top (``13_m6_eco.def``, ``34500ac9cc694e3c...``) came out byte for
byte as ``runs/release_1_1.rst`` records them. The M6 band script of this
release (``scripts/m6_band_targets.py``) on that DEF and abstract printed
``FAIL m6 bands: under 33.3% of the M6 tracks free across the die: u_bank0
0 of 1325 (0.0%), ...``, the lines given in ``doc/signoff_scripts.rst``.
