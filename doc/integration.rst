Cunner-WMB integration notes
============================

Cunner-WMB is the partial-write merge engine of one L2 slice, and the chip
has one in each slice. It takes one 32-byte sector request a cycle from the
NoC at 1.2 GHz, folds masked stores into whole sectors under a (72,64)
SEC-DED code, and keeps the slice's L2 data array up to date through four
data-array ports. You place it as one hardened block, ``wmb_top``, which
holds four ``wmb_bank`` partitions. Its ports and ring registers are given in
the interface document (``interface.rst``), and its design in the plan
(``plan.rst``).

Deliverables
------------

The hand-off views below are built from the block's repository by its
Makefile, under ``build/``; none of them is committed. ``make handoff``
builds them all, ``make handoff-bank`` the partition's and
``make handoff-top`` the top's. The final layout databases are
``build/wmb_bank/pnr/12_final.odb`` (``make final-bank``) and
``build/wmb_top/pnr/12_final.odb`` (``make final-top``). From release 1.2
the top is rebuilt with its grid's M6 keep-out in place from the start, so
there is no ECO stage; release 1.1's top is rebuilt from its release commit
(see the README).

=============================================  ===================  ==============================================
View                                           Level                File under ``build/`` (make target)
=============================================  ===================  ==============================================
GDS                                            wmb_bank             ``wmb_bank/pnr/wmb_bank.gds`` (``gds-bank``)
GDS, with the partitions' GDS merged           wmb_top              ``wmb_top/pnr/wmb_top.gds`` (``gds-top``)
layout database and DEF                        wmb_bank             ``wmb_bank/pnr/12_final.odb``, ``12_final.def``
                                                                    (``final-bank``)
layout database and DEF                        wmb_top              ``wmb_top/pnr/12_final.odb``, ``12_final.def``
                                                                    (``final-top``)
LEF abstract                                   wmb_bank, wmb_top    ``<level>/pnr/views/<level>.lef``
                                                                    (``lef-bank``, ``lef-top``)
Liberty timing model, SS, TT and FF            wmb_bank, wmb_top    ``<level>/pnr/views/<level>_<corner>.lib``
                                                                    (``lib-bank``, ``lib-top``)
Liberty timing model, shift mode, SS, TT, FF   wmb_top              ``wmb_top/pnr/views/wmb_top_shift_<corner>.lib``
                                                                    (``lib-top-shift``)
netlist                                        wmb_bank, wmb_top    ``<level>/pnr/views/<level>.v``
                                                                    (``netlist-bank``, ``netlist-top``)
SPEF, one for each corner                      wmb_bank, wmb_top    ``<level>/pnr/views/<level>_<corner>.spef``
                                                                    (``spef-bank``, ``spef-top``)
SDC for ``func`` and ``shift``                 wmb_bank, wmb_top    ``<level>/pnr/views/<level>.<mode>.sdc``
                                                                    (``sdc-bank``, ``sdc-top``)
chain and phase description                    wmb_top              ``doc/scan_description.txt`` (committed,
                                                                    ``scan-description``), and ``scan.rst``
static IR maps, functional and shift workload  wmb_bank, wmb_top    ``doc/img/ir_<level>_<workload>.png``
                                                                    (committed, ``ir-maps``)
=============================================  ===================  ==============================================

Each Liberty model and SPEF comes from a session with that corner alone
loaded, and the models from constraints without the slow library's driving
cell, so that the fast model keeps its own clock-to-output delays. The top's
models are written with the partitions' models of the same corner. The SDC
files are the constraints as the layout resolves them, port budgets against
the clock arrival, in plain values: ``make check-views`` reads every view of
a level in a fresh timing session and times it (``runs/views_1.rst``). The
top's models carry no arc for ``scan_en``, ``scan_mode`` and
``scan_clk_out[3:0]``, which the functional constraints hold still, so shift
mode cannot be timed at the chip from them, and they leave out the
``clk``-to-``ring_clk`` bound and its hold false path (exceptions with
``-through`` or ``-to`` are not modelled). The README states which level is
signed off.

To time shift mode at the chip, use the top's shift models
``wmb_top_shift_<corner>.lib``, written from the shift constraints
(``runs/shift_model_1.rst``). Every arc in them is related to ``clk``, the
one clock that a model can name, and ``scan_clk_out[3:0]`` are
clock-to-output arcs from ``clk``, so you must define the forwarded clocks
again at your pins, each with a period of four ``clk`` cycles and rising
``i`` ns after ``scan_clk_out[0]``. The model cannot tell which ``clk`` edge
is a shift edge, so it checks each scan arc at every ``clk`` edge, where the
registers of a phase move on every fourth. ``scan_en`` and ``scan_mode``
have setup and hold arcs against ``clk``: ``scan_en`` for the top's own
scan flops and clock gates only, because the partitions' models hold it, and
``scan_mode`` for the shift clock divider, where it decides which ``clk``
edge starts the first shift cycle. The check arcs include the 5% derate and
no clock uncertainty, and the clock-to-output arcs carry no derate, so
derate those as a cell. The figures below come from the fresh-session model
check of ``make check-views`` on the release 1.5 layout
(``runs/release_1_5.rst``), with ``clk`` propagated, the kit's
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, in
picoseconds.

=============================  ==============  ==============  ==============
Shift model arc                SS              TT              FF
=============================  ==============  ==============  ==============
``scan_in`` setup, hold        -268.6, 569.5   -238.6, 421.9   -215.1, 341.5
``scan_out`` clock to output   809.3, 975.9    592.8, 698.5    459.9, 562.8
``clk`` to ``scan_clk_out``    659.6, 761.3    484.0, 535.8    384.7, 412.6
``scan_en`` setup, hold        2867.2, 402.7   1852.2, 316.6   1292.1, 273.6
``scan_mode`` setup, hold      579.6, -439.7   389.8, -295.1   279.3, -207.4
=============================  ==============  ==============  ==============

A tester times the scan ports against the forwarded clocks, which no model
can carry. ``make report-top-shift`` times them on the full top with its
parasitics and the shift constraints. The worst slacks over the four
phases on the release 1.5 layout (``runs/release_1_5.rst``), in ps, were:

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      1932.7          89.2           2021.0           36.2
TT      2089.5          51.6           2131.1           30.6
FF      2175.3          28.5           2173.1           18.7
======  ==============  =============  ===============  ==============

The top's abstract obstructs every routing layer over the die except the M6
bands over the partitions that the chip keeps for its buses, each band
widened by the M6 spacing so that a wire on its outer tracks keeps the
spacing from the obstruction. Each band is open from the west die edge to
the east, and no top shape stands in one (see *Routing over the block*).

Placement
---------

The block is a row of four partitions along its north edge, bank 0 in the
west, with channels of 10.512 um between them, and a strip of shared logic
51.84 um tall below them. The die is 731.376 x 140.400 um (core
729.216 x 138.240 um), and each partition 174.960 x 88.560 um, placed at
x = 0, 185.472, 370.944 and 556.416 um and y = 51.84 um. Each partition's
track grids on M1 to M6 fall on the top's in both directions. The plan's
strip of 46 um did not route on that grid (the plan, section *Strip
height*).

The data-array ports ``da0_`` to ``da3_`` are on the north edge, each over
its own partition and flush with the die edge, so that each data-array bank
can abut the block there. The NoC request and response ports are in the
middle 230 um of the south edge, and ``clk`` and ``ring_clk`` in the 6 um
between the two halves of the queue SRAM row, at the middle of the south
edge. The scan ports of each partition's chains
lie on the south edge below that partition, those of the top's own core
chains spread along the south edge in chain order, and the reset, ring,
test and forwarded-clock pins on the south edge too. The top's LEF
abstract (``make lef-top``) gives every pin's place: the 3,257 signal pins on
M5 at the die's edges, and the supply pins on the M9 and M8 straps (see
*Power*).

Port budgets by mode
~~~~~~~~~~~~~~~~~~~~

The block is timed with these external delays (``constraints/wmb_top.func.sdc``
and ``constraints/wmb_top.shift.sdc``), so your side of each path must fit
within them. Each maximum delay counts from the mean clock arrival at the
block's own registers of the clock named, and every minimum delay is 0: your
inputs may change right after that edge, and your side must hold the block's
outputs for the hold time of its own registers after it.

======================================  ===============================  =======================================
Ports                                   ``func`` (clk 1.2 GHz)           ``shift`` (clk 1.0 GHz)
======================================  ===============================  =======================================
``noc_req_``, ``noc_rsp_``              450 ps in and out, ``clk``       1.6 ns, ``shift_clk0``
``da0_`` to ``da3_``                    330 ps in and out, ``clk``       1.6 ns, ``shift_clk<k>``
``ring_in_``, ``ring_out_``             4 ns, ``ring_clk``               1.6 ns, ``shift_clk0``
``scan_in``, ``scan_out``, core chains  333 ps, ``clk``                  1.6 ns, the chain's ``scan_clk_out[i]``
``scan_in``, ``scan_out``, ring chains  4 ns, ``ring_clk``               1.6 ns, the chain's ``scan_clk_out[i]``
``rst_n``, ``ring_rst_n``               at most 833 ps of wire to the    at most 833 ps of wire to the
                                        synchronizers, no removal check  synchronizers, no removal check
======================================  ===============================  =======================================

The NoC budget allows for a distant router, and the data-array budget
assumes banks that abut the north edge. In shift mode the functional inputs
must be held still, and their budgets only keep the shift mode's paths
bounded. The functional outputs follow the chain contents and toggle in
shift mode. Keep the data array and the NoC router from acting on them while
the block shifts, and reset them with the block afterwards. The ring chains
are bits 16, 33, 50, 67 and 86, the core chains all others; ``scan.rst``
gives each chain's phase. In ``func`` the scan ports are timed on the clock
of their chain's domain, though only shift mode uses them.

Routing over the block
----------------------

The partitions route on M1 to M6 and the strip on M1 to M7. A third of the
M6 tracks over each partition is left free for your fill and eviction buses
between the NoC and the data array: 15 horizontal bands between the
partition's M6 power straps, 450 of its 1,325 M6 tracks (34.0%). The
partitions stand on the top's track grids, so these are tracks of the top's
own M6 grid, at y = 0.016 + 0.064k um in the top's coordinates, and you
need not align your grid with the partitions'. Each band row is free on M6,
V5 and V6 from the west die edge to the east, across the three channels and
both margins: the top routes no signal on M6 over the partitions, its grid
makes the keep-out before its straps, and its M6 supply pairs in the
channels stand between the band rows. ``make targets-m6-bands`` counts only
the tracks free across the whole die, against the top's abstract, every
partition's own metal and every top shape on M6, V5 and V6: 450 of 1,325
over each partition on the final layout. Over the strip and the channels,
M1 to M7 belong to the block outside the bands, and M8 and M9 carry its
power mesh everywhere.

Power
-----

The block has one supply, VDD and VSS. M8 and M9 carry power from bumps on a
50 um grid, the first 25 um from the die's south-west corner, with VDD and
VSS alternating as a checkerboard: 15 columns of three bumps on the
731.376 x 140.400 um die. The block's M9 pairs run under the bump columns,
its M8 pairs every 10 um, and its M7 straps, every 5.4 um, take the current
down to the partitions' M6 pins, where they land through V6, and to the
strip.

The block is allowed 3% static drop on each rail at 1.25 times its workload
power, shared as 1.0% in the partitions and 2.0% in the strip. Your drop
from the supply to the bumps is outside that. Measured by the sign-off runs
of release 1.5 (``runs/release_1_5.rst``), each partition
draws 49.9 mW on the functional workload and 18.7 mW on the shift workload,
with drops of 0.619% and 0.192%. The top, whose runs count each partition at
its own run's power, draws 258.2 mW in functional mode with a drop of
1.499% on VDD, at a queue SRAM in the strip, and 1.512% on VSS, at the point
of ``u_bank3``, and 95.4 mW in shift mode with a drop of 0.516% on VDD and
0.542% on VSS. Over the partitions the
M7 straps land on the partitions' M6 supply pins and are tied there by the
partitions' own M6 straps and above by the M8 pairs every 10 um; release
1.1's worst VDD point (1.477%) lay over ``u_bank3``, where its M6 band ECO
had cut the top's M6 straps. In functional mode
the SRAMs are counted at their model's own power, about 6.6 mW each on the
workload, above the specification's 1.2 mW, so the functional drop is an
upper estimate; in shift mode they are counted at 0.1 mW over their model's
idle power.

IR maps
~~~~~~~

The pictures below show the static drop of VDD and VSS over the die of each
level, one picture for each level and workload. Each bin of the map shows the
worst supply pin in it, both rails of a picture share one colour scale in mV,
and a red ring marks the worst pin as the sign-off report places it. Grey
bins hold no supply pin, which is the case over the SRAMs and, at the top,
over the partitions. The top's voltage tables hold one point for each
partition, near its centre, so a partition shows there as a single square,
and the drop inside it is in the partition's own pictures.

The pictures are generated by ``make ir-maps`` from ``scripts/ir_map.py``,
which reads ``report.json`` and the voltage tables under ``ir/`` of each
run folder. Each picture names its run folder, and the worst drops below are
the report's. The runs are those of the working tree on the release 1.5
layouts, which the clean checkout of ``0846697`` rebuilt byte for byte
(``runs/release_1_5.rst``), and the figures at 1.25 times are those of
``make targets-ir`` on the same reports. The supply is 0.7 V.

========  ========  ===========================  =========  ==================  ==================
Level     Workload  Run folder under ``build/``  Power      Worst VDD drop      Worst VSS drop
========  ========  ===========================  =========  ==================  ==================
wmb_bank  func      ``signoff/wmb_bank``         49.86 mW   0.619% (4.34 mV)    0.598% (4.18 mV)
wmb_bank  shift     ``signoff/wmb_bank-shift``   18.73 mW   0.181% (1.26 mV)    0.192% (1.34 mV)
wmb_top   func      ``signoff/wmb_top``          258.20 mW  1.499% (10.5 mV)    1.512% (10.6 mV)
wmb_top   shift     ``signoff/wmb_top-shift``    95.45 mW   0.516% (3.61 mV)    0.542% (3.79 mV)
========  ========  ===========================  =========  ==================  ==================

The drop of a partition adds to the drop of the top's grid up to the
partition's pins, so the 3% limit at 1.25 times the workload power is
shared as 1.0% in the partition and 2.0% in the top. Static drop is linear
in current, so each figure at 1.25 times the power is 1.25 times the
measured one:

========  ====  ====================  =====================  ==========
Workload  Rail  Partition (1.0%)      Top (2.0%)             Sum (3.0%)
========  ====  ====================  =====================  ==========
func      VDD   0.774% (5.42 mV)      1.874% (13.12 mV)      2.648%
func      VSS   0.747% (5.23 mV)      1.890% (13.23 mV)      2.637%
shift     VDD   0.226% (1.58 mV)      0.645% (4.52 mV)       0.871%
shift     VSS   0.240% (1.68 mV)      0.677% (4.74 mV)       0.917%
========  ====  ====================  =====================  ==========

Every figure is within its share. The functional figures count the SRAMs
at their model's power, above the specification's 1.2 mW each, so they are
upper estimates.

.. image:: img/ir_wmb_bank_func.png
   :width: 640
   :alt: Static drop of VDD and VSS over the partition, functional workload

.. image:: img/ir_wmb_bank_shift.png
   :width: 640
   :alt: Static drop of VDD and VSS over the partition, shift workload

.. image:: img/ir_wmb_top_func.png
   :width: 640
   :alt: Static drop of VDD and VSS over the top, functional workload

.. image:: img/ir_wmb_top_shift.png
   :width: 640
   :alt: Static drop of VDD and VSS over the top, shift workload

Clocks and resets
-----------------

==============  ==========================  ============================
Port            Functional mode             Shift mode
==============  ==========================  ============================
``clk``         1.2 GHz                     1.0 GHz
``ring_clk``    100 MHz                     not used
``rst_n``       core reset, active low      deasserted
``ring_rst_n``  ring reset, active low      deasserted
``scan_mode``   0                           1
``scan_en``     0                           1
==============  ==========================  ============================

``ring_clk`` is asynchronous to ``clk``, and you need not relate them.

The clock trees inside the block take these insertion delays, from the clock
port to the mean arrival at the block's registers, as the sign-off run of
the release 1.5 layout measures them (``runs/release_1_5.rst``). The
spread of the port registers about that mean (port skew) is at most 30.4 ps
in ``func`` (``clk``, SS, 771 port registers; limit 41.7 ps) and 40.5 ps in
``shift`` (``shift_clk0``, SS; limit 200 ps). Balance the chip's clock to each port
for these delays; the port budgets above count from them.

==========================  ========  ========  ========
Clock, mode                 SS        TT        FF
==========================  ========  ========  ========
``clk``, ``func``           527 ps    401 ps    332 ps
``ring_clk``, ``func``      317 ps    244 ps    205 ps
``shift_clk0``, ``shift``   649 ps    478 ps    383 ps
``shift_clk1``, ``shift``   679 ps    496 ps    394 ps
``shift_clk2``, ``shift``   667 ps    493 ps    395 ps
``shift_clk3``, ``shift``   665 ps    500 ps    408 ps
==========================  ========  ========  ========

The shift clocks count from the ``clk`` edge that the divider takes, and
``scan_clk_out[i]`` forwards each of them, so a tester times the scan ports
against the forwarded clocks and needs none of these figures. Each
partition's registers see their shift edge within 150 ps of its slot, a
quarter of the 4 ns shift period after the one before (``make
targets-slot SLOT_PARASITICS=extracted``, on the top's extracted parasitics
of its sign-off run: worst 100.2 ps at SS and 74.0 ps at FF).

The data-array ports are synchronous to ``clk`` and the data array must take the
same clock, with its port registers on the same edge as the block's. The
block delivers each partition's clock pin early by that partition's
insertion delay, so that its registers see the edge near the mean arrival of
the top's own registers, and then sets each partition's pin where the worst
hold slack of its data-array ports over both modes and both corners is
largest, each output's hold counted from the midpoint between the early and
late arrival of the budget's reference register, where the budget counts
from. In release 1.2 that put the partitions' registers 17.8 ps before the
top's own on the mean at FF (327.5 against 345.3 ps). Timed on the sign-off
database and parasitics of the release 1.2 layout in an OpenROAD session outside the
repository (the timer that sign-off runs; the sign-off report lists only
each clock's five worst paths), the partitions'
data-array inputs hold 23.4 to 40.4 ps longer than a minimum delay of 0
needs at FF, and 82 to 109 ps at SS; the outputs hold 37.1 to 53.2 ps
beyond a minimum delay of 0 at FF, counted as sign-off counts them from the
reference's early arrival, which is 21 to 27 ps before the mean at FF. Both
figures are over both modes and the four partitions; they were not measured
again on the release 1.5 layout, whose sign-off gives the data-array outputs
at least 43.1 ps of hold at FF in the functional mode (``output_hold``).

Both resets may be asserted at any time and are released inside the block
through two-flop synchronizers on their own clocks. ``scan_mode`` must be
static in each mode.

Two points need care from the chip:

- The data array's side of each ``da<k>_`` port must be reset by the same
  core reset and leave reset no later than the block does. The block sends
  no data-array request while its core reset is asserted.
- A core reset drops every store still held in the top's queue and in the
  banks. If the data must survive, stop the traffic, wait until the
  ``QUEUE`` register reads 0, and then until the ``OCCUPANCY`` register of
  every bank reads 0. That takes at most 18 x ``AGE_LIMIT`` core cycles
  after the last store, plus the time that the data array takes to answer
  the fills and reads and to take the write-backs.

A ring reset alone returns the configuration registers to their defaults,
clears the ``CORRECTED`` and ``POISONED`` counts and leaves the core
running. The register ring itself (frames, node numbers and registers) is
described in the interface document, section *Register ring*.

Scan access
-----------

The block has 87 scan chains. For shift, set ``scan_mode`` and ``scan_en`` to
1 and run ``clk`` at 1.0 GHz. The block divides it into four 250 MHz shift
clocks a quarter period apart, one for each partition, to spread the shift
current. The divider starts at the first ``clk`` edge after ``scan_mode``
rises, so you learn the phases only from ``scan_clk_out[3:0]``, which
forwards the four shift clocks (all four are 0 in functional mode).

Time each scan bit against the forwarded clock of its phase. Inputs are
sampled at its rising edge, and outputs change after it.

==============================  ====================  ===============
Scan bits                       Chains                Phase
==============================  ====================  ===============
``17*i`` to ``17*i + 16``       partition ``i``       scan_clk_out[i]
68 to 86                        the strip's logic     scan_clk_out[0]
==============================  ====================  ===============

Chains invert, because the scan flop has only an inverting output. Each
partition chain has a head and a tail register in the strip, so you see it
two bits longer than it is inside the partition. The chain and phase
description gives the length, polarity and flop order of each chain. The
layout writes it for each level as ``scan_chains.txt`` beside the level's
database. The layout stitches every chain to at most 650 flops. In the
release 1.5 layout (``runs/release_1_5.rst``) the partition's 16 core chains
hold 631 or 632 flops and its ring chain 122, so you see them 633, 634 and
124 bits long. The top's 18 core chains hold 604 or 605 flops and its ring
chain 80. The chain numbers and polarities are in ``doc/scan.rst``
(*Chains*).

Figures that are estimates
--------------------------

The SRAMs (``fakeregfile_64x64``, 20 in the partitions and six in the strip)
have the project's own model with a typical view only, so these figures are
estimates:

- Timing of every path into or out of an SRAM, at all three corners: the
  constraints take the typical delays with a derate of 0.90 early and 1.10
  late, twice the design's 5%. The worst setup path of each level passes
  through no SRAM (a partition request input at the partition, a clock
  gate's enable at the top); the worst minimum-period check inside the
  partition is an SRAM's clock pin, with 676 ps to spare.
- Power and static IR drop in functional mode: each SRAM counts at its
  model's power on the workload, about 6.6 mW, above the specification's
  1.2 mW, so the drops given under *Power* are upper estimates. In shift mode
  each counts at 0.1 mW over its model's idle power.
- Every top-level figure that passes through a partition: the top is timed
  with the partitions' Liberty models and counts each partition's power from
  the partition's own run. Flat timing of both netlists with both levels'
  parasitics (``make targets-flat-timing``) gives +37.8 ps of setup at SS,
  where the top with the models gives +9.2 ps. It fails hold at FF in the
  functional mode by 11.1 ps on the NoC request inputs into ``u_ingress``:
  it counts the budgets from the mean over every register of the block,
  and the partitions' registers now see the edge about 18 ps before the
  top's, so that mean lies some 15 ps before the top's own, from which
  these notes and sign-off count (``runs/release_1_2.rst``). Counted from
  the top's registers, as the budgets above are, sign-off passes these
  inputs, which hold +3.3 ps at worst in an OpenROAD session on the
  sign-off database, and the top's own view session reads -2.7 ps on
  them.
