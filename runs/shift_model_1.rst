Shift-mode timing models of the top and their standalone check
==============================================================

The top's functional models (``runs/views_1.rst``) hold ``scan_en`` and
``scan_mode`` at 0 and have no arc for ``scan_en``, ``scan_mode`` or
``scan_clk_out[3:0]``, so the chip cannot time the shift mode of the block
from them. ``flow/top_shift_model.tcl`` now writes a shift-mode model of the
top for each of SS, TT and FF, ``wmb_top_shift_<corner>.lib`` beside the
functional ``wmb_top_<corner>.lib``, and ``scripts/model_check.tcl`` reads
every top model alone in a fresh OpenSTA session.

Run
---

The models were first written from the release 1.0 top database
(``build/wmb_top/pnr/12_final.odb``, the layout of ``runs/top_route_5.rst``)
into a results folder of their own, with the rules read from a make include
before they joined ``flow/flow.mk`` and ``scripts/scripts.mk``. That run
took 3 min 7 s with four threads: 44 to 49 s for each model session, 8 to
10 s for each report session and 2 to 3 s for each check session.

They were then written again by the committed rules (commit ``863406a``)
from the database of the M6 band ECO (``runs/m6_eco_1.rst``), as
``make handoff-top`` now does::

    make handoff-top VIEW_THREADS=4
    make check-views report-top-shift VIEW_THREADS=4

The ECO leaves the extracted parasitics of the top byte-identical, and every
figure below came out the same from both databases. ``make check-views``
read the eight view sessions of ``runs/views_1.rst`` and the six top models,
and all 14 passed.

Model constraints
-----------------

Each model session copies ``constraints/wmb_top.shift.sdc`` to
``shift_model_<corner>.sdc`` beside the database, changes the copy as
below, and fails if any edit no longer matches its lines.

===============================  ==========================================  ==================================================
Edit                             Lines                                       Reason
===============================  ==========================================  ==================================================
drop ``set_driving_cell``        1                                           as in the functional models, so that the fast
                                                                             model keeps its own delays
release ``scan_en``              case analysis removed, input delay 0        gives the model its setup and hold checks against
                                 against ``clk``                             ``clk``; the slack is then the chip's margin
release ``scan_mode`` toward     port case analysis removed, held by case    the divider's clear is the one place where
the divider                      analysis at the 7 other loads of the path   ``scan_mode`` is data (it sets the ``clk`` edge of
                                 to the divider, input delay 0 against       the first shift edge); the clock muxes, forwarded
                                 ``clk``                                     clock gates and SRAM enables keep their shift value
phase clocks at the clock muxes  4 ``create_generated_clock``, now on the    the timer starts no data path at a clock's
                                 ``B1`` pins of the 10 clock muxes           definition, so with the phases on their buffers the
                                                                             divider's output never reached ``scan_clk_out``
forwarded clocks as outputs      4 generated clocks on ``scan_clk_out``      a model can carry no clock defined on its own port;
                                 removed, output delay 0 against ``clk``,    the arc from ``clk`` lets the chip define the
                                 scan ports against ``shift_clk<i>``         forwarded clocks again at its pins
===============================  ==========================================  ==================================================

The session checks that ``clk`` itself still reaches only the two divider
flops, and it reported ``scan_mode reaches the divider through 19 pins and
stays held at 7 others`` and ``shift_clk0 at 4 clock muxes`` (two for each
other phase) at every corner. Moving the phase clocks changed no other arc:
the SS model written with the phases on their buffers had the same 12,889
tables, value for value, and lacked only the 16 tables of the forwarded
clocks. Against a model with only ``scan_en`` released, no table moved by
more than 0.13 ps.

Arcs
----

Arcs per port group were the same at all three corners. A clock-to-output
arc counts twice, because the model writes its early delays in a group of
their own.

================  =====  ====
Group             Ports  Arcs
================  =====  ====
``noc``           615    1220
``da0``           610    1220
``da1``           610    1220
``da2``           610    1220
``da3``           610    1220
``ring``          20     37
``rst``           1      1
``clk``           1      4
``scan_in``       75     150
``scan_out``      75     150
``scan_clk_out``  4      8
``scan_en``       1      2
``scan_mode``     1      2
================  =====  ====

Every arc is related to ``clk``, the one clock that the model can name.
``rst_n`` and ``ring_rst_n`` have a setup arc only, because the constraints
drop their hold checks.

Figures
-------

These figures come from the model sessions of ``make check-views``, which time each model in a
wrapper with ``clk`` propagated, every input driven by the kit's
``BUFx4_ASAP7_75t_R`` of the corner and every output loaded with 10 fF, and
delays of 0 at the ports. Setup and hold are the window around the ``clk``
edge in which the input must be stable (a negative setup lets it arrive
after the edge, a negative hold lets it change before the edge). The
clock-to-output figures are the earliest and latest over the group. All
figures are in picoseconds.

=============================  ==============  ==============  ==============
Arc                            SS              TT              FF
=============================  ==============  ==============  ==============
``scan_in`` setup, hold        -339.2, 599.3   -279.6, 446.9   -244.9, 363.5
``scan_out`` clock to output   780.8, 966.9    566.1, 684.3    445.6, 542.2
``clk`` to ``scan_clk_out``    662.3, 762.1    487.0, 537.1    388.1, 415.1
``scan_en`` setup, hold        1047.5, 429.6   654.6, 314.6    422.8, 255.5
``scan_mode`` setup, hold      751.7, -571.9   488.7, -371.4   339.9, -255.6
=============================  ==============  ==============  ==============

The model sessions timed the same inputs in the layout with the model's
constraints (uncertainty in, no driving cell):

.. code-block:: text

   FIGURE shift_SS scan_en setup_slack_ps -44.9 hold_slack_ps -463.3
   FIGURE shift_SS scan_mode setup_slack_ps 262.8 hold_slack_ps 529.1
   FIGURE shift_SS scan_clk_out setup_slack_ps 175.8 hold_slack_ps 621.4

Without the driving cell, the check gave 1019.9 and 455.3 for ``scan_en``
and 712.2 and -537.1 for ``scan_mode`` at SS, exactly the layout's slacks
with the 25 ps and 8 ps of uncertainty taken out. The check arcs therefore
carry the 5% derate and no uncertainty. The clock-to-output arcs carry no
derate: the layout gives 629.4 to 799.2 ps from ``clk`` to ``scan_clk_out``
and 833.5 to 974.7 ps to ``scan_out[0]``, and the model 662.3 to 762.1 and
877.3 to 929.2, within 1 ps of the layout's figures divided by 0.95 and
1.05.
The functional models are written by the same command, so their
clock-to-output arcs are most likely written the same way; that was not
checked.

The ``scan_en`` slacks are negative because a delay of 0 against ``clk``
is not how ``scan_en`` is driven. They say that at SS, with the
uncertainty, ``scan_en`` must be stable from 1045 ps before to 463 ps after
the ``clk`` edge that becomes a ``shift_clk0`` edge at the top's own flops. The design has no capture mode,
so ``scan_en`` changes only on entry into shift mode.

At SS ``scan_mode`` must not change from 752 to 572 ps before a ``clk``
edge, or the divider may start on either side of that edge. The bench
raises ``scan_mode`` 0.25 ns after a rising edge of ``clk``, which falls
inside that window (248 to 428 ps after the edge). The bench runs without
delays, and ``doc/scan.rst`` already tells the tester to take edge 1 from
``scan_clk_out[0]``, so nothing fails, but the window is now known.

What the timer could not write
------------------------------

The model names ``clk`` alone, so the scan ports' timing against the
forwarded clocks, which is how the tester sees it, was measured by the
report sessions (``make report-top-shift``, which ``make signoff`` runs) on the full top with its
parasitics and the shift constraints as they stand, driving cells included.
Each figure is the worst slack in picoseconds over all chains, and at every
corner it is on a chain of phase 0.

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      1995.4          68.2           2038.0           33.1
TT      2134.2          37.3           2151.2           13.7
FF      2211.5          17.9           2197.0           3.4
======  ==============  =============  ===============  ==============

The same sessions printed the shift clocks' latencies (``shift_clk0`` 424.4
to 788.7 ps at SS) and their waveforms: 4 ns, rising 0, 1, 2 and 3 ns after
a ``clk`` edge.

What the model leaves out
-------------------------

- Which ``clk`` edge is a shift edge. Every scan arc is related to the
  nearest ``clk`` edge, and the model cannot say that the phase ``i``
  registers move only on every fourth edge, ``i`` ns after phase 0. The
  chip gets the phases from ``scan_clk_out[3:0]``.
- ``scan_mode`` as the select of the clock muxes, the forwarded clock gates
  and the SRAM enables. It is held at its shift value there, and the model
  has no arc for it, because the select must be static.
- ``scan_en`` inside the partitions. The partition's models were written
  with ``scan_en`` held, so the top's ``scan_en`` arcs cover the top's own
  6,381 scan flops and 22 clock gates alone.
- Clock uncertainty in every arc, and the derate in the clock-to-output
  arcs, as measured above.

Standalone check
----------------

``make check-views`` read each of the six models in a fresh OpenSTA
session: the kit's ``INVBUF`` library of the corner, the model, and the
wrapper ``scripts/model_wrapper.v``, which instantiates ``wmb_top`` with its
clock and scan ports. It requires a setup and a hold arc at every input pin
of a group and a clock-to-output arc at every output pin, times each group
and fails on a missing arc, an arc without a timed path, or a model or
wrapper that cannot be read. The shift models were checked for ``scan_in``,
``scan_out``, ``scan_clk_out``, ``scan_en`` and ``scan_mode`` at a ``clk``
period of 1000 ps, and the functional models for ``scan_in`` and
``scan_out`` at 833.3 ps, with ``ring_clk`` at 10 ns for their ring chains.
All six passed:

.. code-block:: text

   FIGURE model_arcs wmb_top_shift_SS.lib SS scan_clk_out pins 4 with_arcs 4
   FIGURE model_timing wmb_top_shift_SS.lib SS scan_clk_out clock_to_output_min_ps 662.3 max_ps 762.1
   PASS model check wmb_top_shift_SS.lib SS
   FIGURE model_timing wmb_top_SS.lib SS scan_in setup_ps -203.8 hold_ps 451.5
   PASS model check wmb_top_SS.lib SS

``make check-models-bad`` read the functional SS model as a shift model and
a shift model cut short after 3,000,000 bytes, and the check failed on both
as it must:

.. code-block:: text

   FAIL model check wmb_top_SS.lib SS: 4 of 4 scan_clk_out pins lack their arcs (u_top/scan_clk_out[3])
   FAIL model check wmb_top_SS.lib SS: 1 of 1 scan_en pins lack their arcs (u_top/scan_en)
   FAIL model check wmb_top_SS.lib SS: 1 of 1 scan_mode pins lack their arcs (u_top/scan_mode)
   FAIL model check truncated_SS.lib SS: cannot read the model: Error: 164 .../truncated_SS.lib line 79881, syntax error

Two faults of the timers were met and worked round. OpenSTA, with an ideal
clock, takes the model's own clock tree delay off every clock-to-output arc
(``scan_out[0]`` came out at 87 ps late), so the check propagates ``clk`` as
the chip will after its tree. OpenSTA also crashed when a variable still
held the paths of one ``find_timing_paths`` at the next, so both scripts
take the slack inside a procedure and keep no path.

Not checked
-----------

The shift models were not read into a chip-level session with the forwarded
clocks defined again at the wrapper's pins, and ``scan_en`` was not timed
inside the partitions. The functional models' clock-to-output arcs were not
compared with the layout.
