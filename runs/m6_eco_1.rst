Top M6 band ECO
===============

Release 1.0 left the chip 26.9% of each partition's height free on M6, not
the third that the specification keeps for the chip's fill and eviction
buses (``runs/views_1.rst``). The partition's own abstract leaves 33.4%
free; the loss was the top's. This record covers the metal-only ECO that
mends it on the released top, and the sign-off of the ECO'd top.

Cause
-----

``flow/top_grid.tcl`` builds the top's core grid over the whole die, with an
M6 supply pair every 5.4 um. The grid generator lays the M6 straps wherever
the partition's abstract leaves M6 open, which is exactly in the bands, and
the top's M6 keep-out over the partitions is made only after ``pdngen``. In
the 1.0 top 19 straps (15 of VDD and 4 of VSS) ran across all four
partitions. Because the partition's abstract obstructs M5 over its whole
outline, the straps joined only the M7 straps above them, through V6 cuts,
and fed no partition pin. They did tie the M7 straps together, which the
functional IR drop shows (see *Sign-off of the ECO'd top*). The 1.0 abstract obstructed them, so the chip could
not route through them:

.. code-block:: text

   FIGURE abstract_m6_bands crossed 76 band_um 113.280 free_um 91.392 free_share 0.269

The grid script is part of the frozen 1.0 flow and was not changed. The next
change that rebuilds the top should make the keep-out before ``pdngen``, or
give the core grid's M6 straps the strip and the channels alone
(``doc/plan.rst``, *Floorplan*).

The ECO
-------

``flow/top_m6_eco.tcl`` runs as the stage ``13_m6_eco`` on the routed 1.0
top ``12_final.odb``, which make still builds from the 1.0 RTL,
constraints and flow. It reads the supply nets' special wires, and:

- finds every top M6 wire that overlaps a partition's footprint, and stops
  if there is none or if one leaves the partitions' rows;
- removes every cut whose M6 plate stands on one of those wires over a
  partition; the cuts on the partitions' own M6 supply pins are left, so the
  M7 straps still land on them;
- cuts each strap at the partitions' edges and keeps the pieces over the
  three channels, where they still join the channel's M5 and M7 straps;
- stops if any top M6 wire is left over a partition, then writes the
  database, DEF and netlist, checks the routing and times both modes at SS
  and FF on freshly extracted wires.

.. code-block:: text

   m6 eco: 19 top M6 straps cross the partitions
   m6 eco: removing 2341 cuts via6_7_544_288_4_7_78_78
   FIGURE m6_eco straps_cut 19 channel_pieces 57 strap_um_removed 12536.8 cuts_removed 2341
   FIGURE route_violations 0

Of the 6,293 V6 cuts over the partitions in 1.0, 3,952 stay, all on the
partitions' supply pins. The stage takes 26 s with eight threads. It moves
no cell and touches no signal or clock wire, and the router was not run:
the ``NETS`` section of the DEF and the supply wiring on every layer but M6
are byte-identical to 1.0's, and so is the netlist. The flow's extraction
does not count the supply nets as neighbours, so the SPEF that the stage
wrote is byte-identical to 1.0's, and the stage's slacks equal those of the
1.0 final stage:

.. code-block:: text

   FIGURE setup_func_SS wns_ps 3.8 tns_ps 0.0 failing 0
   FIGURE hold_func_FF wns_ps 1.7 tns_ps 0.0 failing 0
   FIGURE setup_shift_SS wns_ps 200.2 tns_ps 0.0 failing 0
   FIGURE hold_shift_FF wns_ps 1.7 tns_ps 0.0 failing 0

``make gds-top`` merges the GDS from the ECO's DEF, and every top view comes
from the ECO's database. The abstract now frees each band widened by the M6
spacing (32 nm) on both sides, so that a chip wire on a band's outer track
keeps the spacing from the obstruction, and it fails if any top supply shape
stands in what it frees. On the 1.0 database it failed as it must:

.. code-block:: text

   Error: top_views.tcl, 258 abstract: 67965 top shapes stand in the chip's M6 bands

The M6 tracks
-------------

``make targets-m6-bands`` (``doc/signoff_scripts.rst``) counts the tracks of
each partition's own M6 grid that a minimum-width wire can use across the
partition while keeping the M6 spacing from the top's abstract, the
partition's own metal and every top shape on M6, V5 and V6. It also measured
the partition's metal at 64 nm or more from what the top's abstract frees.

========================================  ==============  ==============  =============
Per partition (all four alike)            1.0 as released 1.0 layout,     1.1
                                                          1.1 abstract
========================================  ==============  ==============  =============
free tracks, spacing kept                 306 (23.1%)     336 (25.4%)     450 (34.0%)
free tracks, wires touching a shape       355             355             450
free tracks on the top's own grid         306             321             435 (32.8%)
verdict (one third, 442 of 1,325)         fail            fail            pass
========================================  ==============  ==============  =============

The middle column is the bad input of ``make targets-bad``: the 1.0 DEF read
with the 1.1 abstract. The bands hold 30 tracks each on the partitions' own
grid, which lies 8 nm off the top's (the partitions stand at y = 68.04 um),
so on the top's own grid each band holds 29. The integration notes ask the
chip to align its M6 tracks with the partitions'.

Sign-off of the ECO'd top
-------------------------

``signoff/wmb_top_eco.toml`` holds the top's configuration, shared with the
1.0 configuration ``signoff/wmb_top.toml`` through
``signoff/wmb_top.common.toml``, which includes the locked limits unchanged.
It names the ECO's DEF and GDS and adds a frozen table whose start is the
routed 1.0 top. The table keeps the ports, netlist, clock tree, logic,
placement, base layers, pins, pin order and outline, and every layer but M6,
V6 and M7. M7 is left out because the upper plates of the removed V6 cuts lie
on it; the M7 straps themselves are unchanged, as the DEF comparison above
shows. A first trial with M7 kept failed on exactly those plates::

    fail layer/M7: 2 changes: VDD (via6_7_544_288_4_7_78_78 gone from 4.168 72.177), VSS (via6_7_544_288_4_7_78_78 gone from 3.08 77.193)

The start is the DEF, because the sign-off command's reader does not take
the router's newer database format (``incompatible database schema revision
0.139 > 0.129``).

The whole run of the ECO'd top in the working build (``-j 8``, 01:49 to
03:15 UTC) passed every check but three:

.. code-block:: text

   PASS  frozen       23 of 23 items passed, 399 s
   PASS  lvs          7 of 7 items passed, 888 s
   PASS  grid         7 of 7 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1730 s
   FAIL  parasitics   0 of 3 items passed, 3052 s
   FAIL  electrical   12 of 13 items passed, 3053 s
   PASS  slack        42 of 42 items passed, 3053 s
   PASS  ir           2 of 2 items passed, 4588 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wmb_bank: no run of its own has judged this GDS; see 'signoff help levels'

- ``parasitics`` and ``electrical`` printed exactly the lines of release 1.0
  (2,440 of 26,803 loaded nets without parasitics at SS, TT and FF; 2,440
  ports with no buffer), the abutted data-array ports. The pending list's two
  ``tool:`` rows are keyed by the configuration's name, so they did not cover
  ``wmb_top-eco``; rows for that name were added after the run.
- ``levels`` failed because the partition's whole run in the working build
  had judged a copy of the partition's GDS from another build, the same
  layout with other date records. Without it, ``power`` counted the
  partitions at no power (52.8 mW), and that run's IR figures rest on that
  power too.

The IR figures of this run rest on that power and are not the release's.
In the release run, with the partitions at their own power, the
functional VDD drop rose from 1.375% to 1.477% (limit 1.6%) at the same
point over ``u_bank3`` (617.436, 110.517 um), 9.62 mV to 10.3 mV, and VSS
stayed at 1.35% at the queue SRAM in the strip (``runs/release_1_1.rst``).
The removed VDD straps (15 of the 19) had tied the M7 straps together over
the partitions, so each partition's current now reaches the M8 mesh through
fewer paths. VSS lost only four straps.

The frozen check's figures: 0 cells added, removed, resized or moved, and 2
nets rerouted, VDD and VSS. DRC ran 258 rules on the merged GDS and found
nothing. Setup and hold did not move: +3.483 ps setup at func SS and
+2.291 ps hold at FF, as in 1.0, because the extracted signal parasitics are
the same.

The configuration's record was then written with ``--record``: once from
``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions``
and, with the partition's GDS of its own whole run in place, once from
``--only power,levels``, which passed ``levels`` and gave 239.1 mW with each
partition at its run's 46.58 mW. ``make signoff`` on a fresh clone then
signed off both levels from scratch (``runs/release_1_1.rst``), which is the
release's run.

Not checked
-----------

The M6 tracks are counted by the project's own script, not by a chip-level
route over the abstract. The channel pieces of the removed straps were kept
without measuring whether they carry current worth keeping.
