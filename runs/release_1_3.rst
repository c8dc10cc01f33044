Release 1.3: make signoff from a clean checkout
===============================================

This record holds the one ``make signoff`` that release 1.3 rests on, run on
a fresh clone of commit ``27125df`` with an empty build folder and the
reference copy of the locked limits beside it, and the runs made on its
layouts afterwards. Release 1.3 carries the RTL of the eight request and
response credits, the counter clear, OCCUPANCY with the stores on their way
and the 17 scan chains of a partition (87 at the top), both levels laid out
again (``runs/top_place_5.rst``).

Command
-------

::

    make signoff SIGNOFF_CORES=8

It started at 04:42:57 UTC and ended at 06:37:46 UTC: 1 h 54 min 49 s of
wall time. It exited with status 2, because the sign-off command gave FAIL
on both levels for the record of new figures (below) and three own scripts
failed: two targets that the layout misses and one script fault, and the
model check failed on a second script fault.

Steps
-----

====================================================  ==================================================================
Step                                                  Result
====================================================  ==================================================================
``make handoff-bank``, ``make handoff-top``           both levels to GDS and their views
``signoff run signoff/wmb_bank.toml``                 SIGNOFF FAIL, 28 passed; failed: record
``signoff run signoff/wmb_top.toml``                  SIGNOFF FAIL, 26 passed; failed: levels, record; open:
                                                      parasitics, electrical
shift runs of both levels (``--only power,ir``)       PARTIAL: partition 18.897 mW, top 95.129 mW, all four drops pass
``make -k targets``                                   all pass but three: partition utilization, the top's hold-buffer
                                                      area, and the top's chain script (a script fault)
``make reset-sim``                                    RESET SIM PASS, 15 control outputs over 473 core and 37 ring edges
``make check-views``                                  the eight view sessions pass; the twelve model sessions fail on a
                                                      script fault
``make report-top-shift``                             the scan ports against the forwarded clocks
====================================================  ==================================================================

The record check and the levels check
--------------------------------------

Both levels failed only the check that holds the main figures to
``runs/signoff.csv`` within 2%, because the RTL of this release moves them
and adds three bench figures:

.. code-block:: text

   FAIL  record       10 of 18 items passed, 0 s
         fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_fast_read_throughput_gbps, bench_read_throughput_gbps, bench_store_throughput_gbps
         fail bench_cycles: 35461, recorded as 6313 (within 126)
         fail cell_area_um2: 6858.5, recorded as 6145.5 (within 123)
         fail power_mw: 49.788, recorded as 46.579 (within 0.932)
         fail synth_cells: 30715, recorded as 28535 (within 571)

The top's levels check failed because it reads the partition's run of the
same clone, which said FAIL on that record alone. The partition was then run
again whole on the same layouts with ``--record`` (``--out
build/signoff/wmb_bank-record``): SIGNOFF PASS, 28 passed, with its 19
figures written to ``runs/signoff.csv``. The top's figures were written by
a run of ``--only bench,size,placement,routing,power,slack,exceptions
--record`` on the same layouts (``--out build/signoff/wmb_top-record``),
which passed all seven of its checks and wrote 18 figures. It did not
rewrite the top's ``timed_endpoints``, which no check of that run gives, so
that row of ``runs/signoff.csv`` held release 1.2's 35,150 until the whole
run below wrote the 53,582 of this layout.

Every other check of both levels passed but the top's two items on rows of
``signoff/pending`` whose reason starts with ``tool:``, tried again with
this version of the command (1.6d). They name the same 2,440 data-array
ports as before; the count of loaded nets around them is now 41,330.

The layouts
-----------

The partition keeps its outline of 166.968 x 84.780 um and the top its die
of 699.192 x 136.620 um (95,524 um2). Slack is in ps, the worst of each mode
and corner as the sign-off command gives it:

=========  =====  ======  ======  ======  ======  ======  ======
Mode       Check  bank    bank    bank    top     top     top
                  SS      TT      FF      SS      TT      FF
=========  =====  ======  ======  ======  ======  ======  ======
func       setup  +26.0   +100.7  +138.9  +5.6    +121.8  +170.3
func       hold   +29.9   +18.2   +7.2    +12.3   +18.1   +7.8
shift      setup  +241.8  +355.2  +414.6  +195.6  +445.7  +569.9
shift      hold   +29.9   +18.2   +7.2    +12.3   +16.2   +7.8
=========  =====  ======  ======  ======  ======  ======  ======

The top's worst setup at SS is ``noc_req_tag[3]`` into
``u_ingress.request_tag[3]``; its worst hold at FF is a scan input of a
response-buffer slot (``gen_slot[7].slot[229]``). Port skew is at most
34.7 ps at the top (limit 41.7 ps) and 13.0 ps in the partition. DRC on the
merged GDS finds nothing (319,292 markers in the rules that stock blocks
break too, which the command does not judge), and LVS passes.

================================  ========================  ========================
Figure                            partition                 top
================================  ========================  ========================
synthesized cells                 30,715                    18,662
placed cells, final               41,533                    36,904
cell area                         6,858.5 um2               6,349.1 um2
power, functional workload        49.79 mW                  256.5 mW
IR drop, functional, VDD / VSS    0.774% / 0.783% (0.8%)    1.581% / 1.496% (1.6%)
power, shift workload             18.897 mW                 95.129 mW
IR drop, shift, VDD / VSS         0.180% / 0.209%           0.533% / 0.461%
lines and branches covered        100% / 99.13%             100% / 99.35%
mutants caught, all / control     26 of 30 / 18 of 20       27 of 30 / 19 of 20
================================  ========================  ========================

The functional drops and the top's setup at SS are the thinnest margins:
VDD 1.581% of 1.6% at a clock buffer by the strip's SRAM row, and the
partition 0.783% of 0.8%, both up from release 1.2 (1.486% and 0.62%) with
the added flops and the 256.5 mW of the top against 239.5 mW. The top's
setup at SS fell from +9.2 to +5.6 ps, now on a NoC request input.

The project's own scripts
-------------------------

=========================  ====================================================================
Script                     Result
=========================  ====================================================================
utilization                **FAIL** 54.64% placed (target 50, within 0.341): the frozen outline
channels                   10.440 um between each pair of partitions (at most 12)
SLVT share                 partition 4.66% of 41,533 cells, top 5.61% of 36,904 (at most 35%)
hold-buffer area           partition 7.399% (6,634 buffers); top **8.742%** (8,417), **FAIL**
                           (under 8%)
chain length               partition at most 632, top's own at most 605, partition chains at the
                           top at most 634 (at most 650); the top's session first failed on a
                           script fault (below)
shift clock slots          worst 94.9 ps at SS and 70.6 ps at FF, on the top's extracted sign-off
                           parasitics (at most 150)
flat timing                pass in all four sessions: func SS +24.2 / +12.3 ps, shift SS
                           +84.0 / +12.3, func FF +181.5 / +4.8, shift FF +461.3 / +7.2
                           (setup / hold)
port buffers               3,252 switching ports buffered, 5 quiet ports excluded
IR at 1.25 times           func VDD 0.967% + 1.977% = 2.944%, VSS 0.979% + 1.870% = 2.849%;
                           shift VDD 0.225% + 0.666% = 0.892%, VSS 0.261% + 0.576% = 0.837%
scan shift                 SCAN PASS: 17 partition chains, 87 top chains
track alignment            48 of 48 grids of the four partitions on the top's
M6 bands                   450 of 1,325 tracks free across the die over each partition (34.0%)
=========================  ====================================================================

The partition's utilization misses the specification's 50% because its
outline stays frozen at release 1.2's, which the partition's locked die-area
limit of 14,156 um2 and the top's floorplan hold, while the RTL adds 1,342
scan flops to it (design review R30).

The top's hold buffers miss the 8% by 0.74 points. Traced in its final
netlist, about 4,340 of the 8,417 hold cells end on the scan inputs of the
response buffers' slots, whose eight clock-gate domains a chain crosses at
every few flops, and about 1,360 on the NoC request inputs into
``u_ingress``, which the router pads against its compromise reference pin
for the port budgets. Stitching each chain's flops by their clock gate
before their location is the fix for the next layout; it was not tried.

Two scripts failed on faults of their own, both left from the scan ports of
release 1.2, and both were mended in commit ``6f2460e`` and run again on the
clone's layouts at that commit: ``scripts/chain_targets.tcl`` took each
partition's ring head and tail registers for chain 15, now a core chain
(``partition chain 15 of u_bank0 has 'head head tail tail' as its end
registers``), and passes; the wrapper of the model check still had 75 scan
bits, so bits 75 to 86 had no timed path (``scan_in has arcs but no path
timed on clk``), and ``make check-views`` passes.

``make targets-bad`` ran afterwards in the same clone at ``6f2460e``, on the
same layouts, and every script rejected its bad input.

Whole runs on the recorded figures
----------------------------------

At commit ``6f2460e`` (the clone brought up to it, with ``runs/signoff.csv``
as the record runs wrote it), both levels were run whole again on the same
layouts: the partition into ``build/signoff/wmb_bank``, so that the top's
levels check reads it, and the top with ``--record`` into
``build/signoff/wmb_top-final``, which also writes its ``timed_endpoints``.
Their bench is that of ``6f2460e``, with the checks for surviving mutants:

.. code-block:: text

   SIGNOFF PASS wmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wmb_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition's record check compared its figures and passed; it catches
28 of 30 mutants and 18 of 20 in control logic, the top 28 of 30 and 19 of 20.

Not run
-------

- ``--release`` on either level. The top would fail on the two ``tool:``
  items, as in every release before.
- The stitching by clock gate for the top's hold buffers.
- The bench's checks for surviving mutants were added after the clone's
  commit; with them the mutant checks, run alone, catch 28 of 30 on both
  levels (``doc/test_plan.rst``). The release run's figures above are those
  of the bench at ``27125df``.
