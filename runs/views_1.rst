Top hand-off views and the standalone view check
================================================

The chip places the top as one hardened block, so the top now has its own
hand-off views beside the partition's. ``make handoff-top`` wrote them from
the final top database of ``runs/top_route_5.rst`` (layouts and partition
views of commit ``c51492c``, none of them rebuilt) into
``build/wmb_top/pnr/views/``: the abstract ``wmb_top.lef``, a timing model
and SPEF for each of SS, TT and FF, the SDC of ``func`` and ``shift`` as the
layout resolves them, and the netlist ``wmb_top.v``. The six router sessions of
``flow/top_views.tcl`` and the hashing of every stage's inputs took
3 min 17 s in all, with four threads a session. Before the run, every stage sum that the target
reaches was recomputed by hand and matched the stored one, so no stage ran
again.

Abstract
--------

The abstract shows the 3,233 signal pins on M5, the supply pins on the 14 M9
straps under the bump columns and the 3 M8 straps under the bump rows of
each net, and every routing layer obstructed over the die except the M6
bands over the partitions that the chip keeps for its own buses. The grid
itself leaves only stubs at the die's edges as supply pins, so the session
replaces them with those straps before it writes the abstract.

The top's core grid runs its M6 straps (one pair every 5.4 um) across the
partitions as well, and 76 of them cross the chip's bands. The abstract
obstructs them, which leaves the chip less M6 than the plan gives it:

.. code-block:: text

   FIGURE abstract_m6_bands crossed 76 band_um 113.280 free_um 91.392 free_share 0.269

The bands of the partition's abstract take 33.4% of a partition's height, and
26.9% is left free once the top's straps are out. The layout was not changed
for this run.

Timing models
-------------

Each model was written in a session with its corner alone loaded, with the
partitions' models of that corner, from a copy of the functional SDC without
``set_driving_cell``. Arcs per port group were the same at all three
corners:

=========  =====  ====
Group      Ports  Arcs
=========  =====  ====
``noc``    615    1220
``da0``    610    1220
``da1``    610    1220
``da2``    610    1220
``da3``    610    1220
``ring``   20     41
``scan``   156    300
``clk``    1      4
``rst``    1      2
=========  =====  ====

The ports without an arc are ``noc_req_addr[4:0]``, which the sector address
does not use, and ``scan_en``, ``scan_mode`` and ``scan_clk_out[3:0]``, which
functional mode holds constant. The router warned that the model leaves out
path exceptions with ``-through`` or ``-to`` (LPN-0006), which here are the
``clk`` to ``ring_clk`` bound and its hold false path.

Standalone check
----------------

``make check-views`` read each level's views alone in fresh OpenSTA
sessions: the view netlist, the kit's Liberty of the corner with the memory
model, the partition's view Liberty at the top, the view SDC of the mode and
the view SPEF of the corner. No SDC command failed or warned of an unknown
object, no view file named a file outside the views in a command or an
absolute path, and every session had constrained paths. The one file name
that each view SDC holds is the list of libraries in write_sdc's header
comment, which the check counts and accepts.

========  =====  ======  =========  ========  ====
Level     Mode   Corner  Setup WNS  Hold WNS  Time
========  =====  ======  =========  ========  ====
wmb_bank  func   SS      +37.4      +18.2     26 s
wmb_bank  func   FF      +144.6     +1.6      22 s
wmb_bank  shift  SS      +229.7     +34.0     21 s
wmb_bank  shift  FF      +407.4     +9.7      25 s
wmb_top   func   SS      +2.1       +30.8     23 s
wmb_top   func   FF      +164.6     +1.7      18 s
wmb_top   shift  SS      +199.6     +35.8     23 s
wmb_top   shift  FF      +563.3     +8.6      22 s
========  =====  ======  =========  ========  ====

Slack is in picoseconds. The eight sessions took 3 min 4 s in all. These
figures come from the views alone and the kit's sequential libraries as
shipped, so they are not sign-off's: in shift mode OpenSTA passes no clock
through a clock gate whose test enable is held at 1 (``runs/flat_4.rst``),
and the top times each partition by its model.

``make check-views-bad`` gave the same session the project's own
``constraints/wmb_top.func.sdc`` in place of the view SDC, and the check
failed as it must:

.. code-block:: text

   FAIL file reference: wmb_top.func.sdc:3: source /opt/signoff/sdc.tcl
   FAIL view check wmb_top func SS: wmb_top.func.sdc names 1 files outside the views

The partition's ``func`` view SDC read against the top's netlist also failed,
on ``Error 130`` (pin not found) and two warnings of unknown objects.

Not checked
-----------

The abstract was not read back into a test chip floorplan, and no top signal
wire on M6 was searched for in the bands (the top's router had them
obstructed). The TT views were written but not timed.
