Cunner-WMB sign-off scripts
===========================

The sign-off command judges most of what Cunner-WMB must meet, but not every
target of the specification. The scripts described here measure the rest on
the layouts of both levels: utilization and channels, the SLVT share and the
hold buffer area, chain lengths, the shift clock slots of the partitions,
flat timing across the hierarchy, a buffer at every port of the top, static
IR drop at 1.25 times each workload's power, and a shift of random data
through every scan chain.

Each script is a make target in ``scripts/targets.mk``. It prints every
figure as a line ``FIGURE name value``, then a ``PASS`` or ``FAIL`` line for
each limit, and exits with a non-zero status on any miss. A script that
cannot read its input, or cannot find what it measures in it, also fails.
It never passes for want of data. Each target keeps its whole output in
``build/targets/NAME.log``. ``make targets`` runs them all, and
``make -k targets`` goes on past a failing one.

Targets and limits
------------------

The limits are the specification's, and each is written once, in the script
that judges it.

=========================  ==================================================  ========================================
Target                     Measures                                            Limit
=========================  ==================================================  ========================================
``targets-area-bank``      cells, taps and macros over the partition's core,   50% at placement, within one outline
                           placed; the final figure beside it, not judged      step (0.34 points)
``targets-area-top``       gap between neighbouring partitions in the top      at most 12 um
``targets-cells-bank``     SLVT share of the partition's standard cells, and   SLVT at most 35% of instances, hold
                           the area of its hold buffers                        buffers under 8% of the cell area
``targets-cells-top``      the same for the top's own standard cells           the same
``targets-chains-bank``    flops in each partition chain                       at most 650 (600 planned)
``targets-chains-top``     flops in each top chain, a partition chain counted  at most 650 (600 planned)
                           with its head and tail register
``targets-slot``           each partition's shift edge against its slot, at    within 150 ps
                           SS and FF
``targets-flat-timing``    setup and hold WNS and TNS of the flat design,      no negative slack
                           modes ``func`` and ``shift``, corners SS and FF
``targets-port-buffers``   the cells that each switching port of the top       a buffer or inverter of the top, or one
                           meets, through the partition at the abutted ports   buffer inside the port's partition
``targets-ir``             static drop of each rail times 1.25, for each       partition 1.0%, top 2.0%, their sum 3.0%
                           level and workload
``targets-scan-bank``      length and polarity of each partition chain, by     as the chain description gives them
                           simulation
``targets-scan-top``       length, polarity and clock of all 87 chains at the  as the chain and phase description
                           top's ports, by simulation of both final netlists   gives them
``targets-tracks``         the track grids of each partition on M1 to M6, in   every partition track on a top track,
                           X and Y, against the top's                          at the top's pitch
``targets-m6-bands``       M6 tracks of the top's grid over each partition     at least one third of the partition's
                           that a chip wire can use from the west die edge to  1,325 tracks
                           the east, past the top's abstract, the partitions'
                           metal and every top shape of the final layout
=========================  ==================================================  ========================================

Utilization and channels
------------------------

``scripts/area_targets.tcl`` reads the level's layout of its last stage, a
DEF with the kit's LEFs or a database through the router. At the top it
reads the partition abstract, sorts ``u_bank0`` to ``u_bank3`` from west to
east, and measures the gap between each pair of neighbours.

At the partition it adds the area of standard cells, tap cells and SRAMs and
divides it by the core area; fill and decap cells do not count. The
specification's 50% is the utilization that the outline is sized for, and
the flow sizes it at placement: the floorplan takes the synthesized cells
with every flop counted as a scan flop, times the growth expected up to
detailed placement, adds the SRAMs and the taps, and divides by 0.50. So the
script judges the placed partition (``6_detail.odb``: scan flops, taps,
SRAMs and placement's repair in, no clock tree, no hold buffers).

The tolerance is the outline's own step. The floorplan rounds the core's
height to a whole number of row pairs (2 x 0.270 = 0.540 um, so that the
rail pattern repeats) and its width to whole sites (0.054 um). With a core
of width *W* and height *H*, the next larger outline has the area
(*W* + 0.054)(*H* + 0.540), and a utilization *u* falls on it to
*u* *W* *H* / ((*W* + 0.054)(*H* + 0.540)). The script reads *W*, *H*, the row
height and the site width from the layout and passes the placed
utilization within

    50 x (1 - *W* *H* / ((*W* + 0.054)(*H* + 0.540)))

points of 50%. For the partition's core of 164.808 x 82.620 um this is 0.341
points, so the band is 49.66 to 50.34%. An outline one step lower (two rows
fewer) reads 50.29% and passes; two steps lower read 50.63% and fail, which
is the bad input below.

A second run of the script reads the final layout and prints its
utilization beside the placed one, not judged, with the area that the
stages after placement added: clock tree cells (those that drive a clock
net), hold buffers (``hold<N>``), other new cells (repair buffers), the
change in area of resized cells, and the area of cells removed. The placed
run writes its cells to ``build/targets/area-bank-placed.txt`` for this.

SLVT share and hold buffers
---------------------------

``scripts/cell_targets.tcl`` counts each level's own standard cells by
threshold voltage (suffixes ``_R``, ``_L`` and ``_SL``). Taps, fill, SRAMs
and partitions are left out, so the top's figure covers the top's own cells
only. Hold repair names every buffer that it inserts ``hold`` followed by a
number, and the script takes the cells that match ``^hold[0-9]+$``
(``TARGET_HOLD_PATTERN``) as hold buffers. A layout without any such cell
fails, because it comes before hold repair. Note that a buffer inserted by
hand in an ECO counts only if it is named the same way.

Chain lengths
-------------

``scripts/chain_targets.tcl`` reads the chain description that the layout
writes beside its scan-stitched database (``scan_chains.txt``). It checks
that every chain lists as many flops as its length, and judges each chain.
At the top, the partition chain ``17*i+j`` is chain ``j`` of ``u_bank<i>``
with the head and tail register of ``u_test.u_bank<i>_scan_link`` added, so
it is two flops longer. The script finds both registers among the top's
excluded registers and fails if either is missing.

Shift clock slots
-----------------

``scripts/slot_targets.tcl`` runs in the router (``TARGETS_TIMING_TOOL``),
once per corner, with the top's last database, its shift-mode constraints
and the partition's timing model of that corner. It first looks for a clock
tree: unless some scan flop of the top is clocked through a buffer, it fails
with ``no clock tree``. The phase-0 edge is the mean arrival of
``shift_clk0`` at the top's own registers. The edge of each partition is the
arrival of ``shift_clk<i>`` at its ``clk`` and ``ring_clk`` pins, plus the
partition's own clock tree latency, which the model gives as
``min_clock_tree_path`` and ``max_clock_tree_path`` of that pin. The slot
error is that edge less the phase-0 edge less ``i`` ns, taken for early and
for late arrivals, and the larger of the two is judged. A model with no
latency fails too, because it comes from a partition without a tree.

``make signoff`` runs it with ``SLOT_PARASITICS=extracted``, which reads the
SPEF of the top's sign-off run, and that is the figure the README gives. Run
alone, ``make targets-slot`` estimates the top's parasitics from the
placement with clock wires on M5, as the flow does, which serves between
layouts only.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist over the
partition's final netlist, so that no timing model stands in for the
partitions. It reads the top's SPEF, then the partition's SPEF once for each
instance (``read_spef -path u_bank<i>``), and the top's constraints of the
mode. Each mode and corner runs in a session of its own. The netlists and
SPEF are those that the sign-off runs write under
``build/signoff/<level>/layout/final.v`` and
``build/signoff/<level>/parasitics/<corner>.spef``.

The script runs in OpenSTA, the timer of sign-off's own timing check. The
router's timer removes no common clock path pessimism on a path from a port
whose input delay counts from a reference pin. In shift mode at FF the
data-array inputs and their capture registers share 90 to 100 ps of clock
path (``clk``, the divider and the phase buffer), and there the router read
a 1.2 ps hold miss where OpenSTA removed 14.5 ps of pessimism and read
+12.8 ps on the same netlists, parasitics and constraints. OpenSTA passes no
clock through the kit's clock gate while its test enable is held at 1,
because the gate's clock arc carries a ``when`` condition, so the target
gives it a run-time copy of the sequential libraries without that condition
(``build/targets/liberty``), and fails if a library holds no such line.

The top's constraints know nothing of the partition's own clock-domain
crossings, which the partition's constraints of both modes bound by
``set_max_delay 833 -ignore_clock_latency`` and cut for hold. The script
applies the same two exceptions to each partition's paths between its ring
and its core registers. It finds the ring registers by tracing the
partition's ``ring_clk`` pin through its clock buffers (124 in each
partition); every other register and memory of the partition counts as core.
The exception names registers and not clocks, because in shift mode one shift
phase clocks both domains of a partition, and the clocks alone no longer
tell the crossings apart.

Every driver with a load must carry parasitics. ``report_parasitic_annotation``
lists drivers without parasitics and drivers with only part of them, and the
script sorts each one: ``unloaded`` (an output that drives no pin, such as an
unread adder or memory output, or an unread input), ``abutted`` (a top input
whose loads all lie in a partition, where the top's port meets the
partition's pin and the top has no wire), ``boundary`` (a partition's driver
whose net leaves by a partition pin for a top port alone, with no load
outside the partition), and ``other``. It prints each count as a figure and
fails on any ``other``, or if the report lists a different number of drivers
than it counts.

The data-array ports of the top join the partitions' pins directly, as the
plan fixes them, so sign-off, which reads each partition as a macro, finds
no parasitics on their nets (``signoff/pending`` lists the item with the
reason). The sorting above stands in for it, because it shows that the only
nets without parasitics are these and the unloaded ones. The script then
prints setup and hold WNS and TNS, and the ten worst ends of each path group.

Port buffers
------------

Sign-off's ``electrical:port_buffers`` cannot see a partition's own port
buffers inside a macro, so it fails on the 2,440 data-array ports, and its
row in ``signoff/pending`` covers every port of the top.
``scripts/port_buffer_targets.tcl`` stands in for the whole item. It runs in
the router and links the top's final netlist over the partition's final
netlist with the libraries of the SS corner, which give each cell's
function. Parasitics are not needed, and a run takes a few seconds. The
netlists are those of the sign-off runs, as for flat timing
(``TOP_FINAL_NETLIST`` and ``BANK_FINAL_NETLIST``). To check a layout before
its sign-off run, point ``TOP_FINAL_NETLIST`` at the flow's
``build/wmb_top/pnr/12_final.v``.

Each port of the top is judged by the leaf pins of its net, so a partition
pin leads to the cells behind it:

=================================  ==============================================================
Port                               Must meet
=================================  ==============================================================
data-array input (``da<i>_*``)     exactly one pin, the input of a buffer inside ``u_bank<i>``
data-array output (``da<i>_*``)    exactly one pin, the output of a buffer inside ``u_bank<i>``
other input                        only inputs of buffers or inverters of the top, at least one
other output                       exactly one pin, the output of a buffer or inverter of the top
=================================  ==============================================================

A buffer or inverter is taken from the Liberty function, so delay cells
(``HB*``) count as buffers. At ``clk`` and ``ring_clk`` the root buffers of
the clock trees are the port buffers. A pin of a partition counts as logic
for any port other than a data-array port. An input that meets several
buffers passes, as it does in sign-off's own check, and the script lists such
ports in a figure.

A port that never switches is left out only if it is named in the script and
the netlist shows it quiet as well: an input with no pin, or an output with
no driver or a tie cell's. The only such ports are ``noc_req_addr[4:0]``,
the byte offset within the sector, which the ingress does not read. Any
other port that meets no pin fails. ``scan_mode`` and ``scan_en`` switch
between modes and are judged like the rest.

The script prints the count of each class and the excluded ports by name,
writes one line to the log for each failing port with the pins it meets, and
fails with a ``FAIL port buffers`` line naming the failing ports.

The table gives the figures of the top's final netlist of the route with
the ECO's port buffers on ``rst_n`` and twelve other ports
(``build/wmb_top/pnr/12_final.v``), linked over the partition's sign-off
netlist (``build/signoff/wmb_bank/layout/final.v``):

=======================================================  ======
Class                                                    Ports
=======================================================  ======
inputs at buffers or inverters of the top                   422
outputs at a buffer or inverter of the top                  366
data-array inputs at one buffer inside their partition    1,160
data-array outputs at one buffer inside their partition   1,280
excluded as quiet (``noc_req_addr[4:0]``)                     5
unbuffered                                                    0
=======================================================  ======

Of the top's ports, 283 meet an inverter rather than a buffer (281 outputs,
``ring_rst_n`` and ``scan_in[65]``), and ``clk``, ``scan_en`` and
``scan_mode`` each meet two buffers. The top's netlist of the previous
sign-off run (``build/signoff/wmb_top/layout/final.v``), written before the
ECO buffered ``rst_n``, fails on that port alone, which meets its two
synchronizer registers, ``u_bank3``'s pin and an inverter.

On release 1.2's top the classes hold the same counts; 321 of the top's
ports meet an inverter, ``rst_n`` among them, and ``clk``, ``scan_mode``
and ``ring_in_data[1:0]`` each meet two repeaters.

IR drop at 1.25 times the power
-------------------------------

Static drop is linear in current, so ``scripts/ir_targets.py`` takes the
drop of each rail from a sign-off report (the items ``drop/VDD`` and
``drop/VSS`` of the check ``ir``) and multiplies it by 1.25. It checks that
the report's power comes from the workload's own mode, then holds the
partition to 1.0%, the top to 2.0%, and their sum on each rail to 3.0%.
``IR_REPORTS`` lists one report for each workload and level as
``workload:level:path``. The functional workload comes from the levels' own
sign-off runs. The shift workload needs a run of each level whose power
comes from the shift mode, by default under ``build/signoff/wmb_bank-shift``
and ``build/signoff/wmb_top-shift``.

Track grids
-----------

The chip routes over the block on the top's track grids, so every
partition must lie on them. ``scripts/track_alignment.py`` reads the
``TRACKS`` statements of the top's final DEF and of the partition's final
DEF, and the partition's abstract for its size and origin. The partition's
die must match the abstract. For each partition instance and each routing
layer from M1 to M6, in X and in Y, the script moves the partition's tracks
to the instance's placement (orientation ``N``, ``FN``, ``S`` or ``FS``) and
compares them with the top's tracks of the same layer and direction.

A layer can have several statements for one direction. M2 has seven in Y,
one for each track of the 270 nm cell row, and M4 and M6 have tracks across
their routing direction with offsets of their own. The script therefore
compares the tracks as offsets within the period of all statements. The
grids coincide when the periods are equal, the partition's offsets equal the
top's, and the top's tracks reach over all of the partition's. The script
prints one line for each instance, layer and direction, ``PASS`` or ``OFF``
with the distance in nm to the top's grid and the pitch, and ends with
``FAIL tracks:`` and every grid that is off. A missing or unread file,
instance, layer or ``TRACKS`` statement, or any other orientation, is a
failure.

The top's and the partition's ``TRACKS`` statements start at the same
offsets, so every X grid coincides when a partition's x is a multiple of
0.144 um, and every Y grid when its y is a multiple of 8.640 um, the least
common multiple of the 36, 48 and 64 nm pitches and the 270 nm row. At
release 1.1's y = 68.040 um (252 rows) the Y grids of M1 to M3 coincide,
M2's row pattern included, but M4 and M5 lie 24 nm off their 48 nm pitch and
M6 8 nm off its 64 nm pitch:

.. code-block:: text

   u_bank0 M2 Y PASS pitch 270 nm, 7 tracks a period
   u_bank0 M4 Y OFF +24 nm, pitch 48 nm
   u_bank0 M5 Y OFF +24 nm, pitch 48 nm
   u_bank0 M6 Y OFF +8 nm, pitch 64 nm

Every instance prints the same, and all their X grids pass. The run takes
about 2 s, because the script stops reading the top's DEF after its
components.

M6 tracks over the partitions
-----------------------------

The chip keeps a third of the M6 tracks over each partition for its fill and
eviction buses, which reach the bands from the die's west and east edges.
``scripts/m6_band_targets.py`` reads the top's final DEF, the top's LEF
abstract, the partition's final DEF and the kit's technology LEF. For each
partition it counts the tracks of the top's own M6 grid (the top DEF's M6
``TRACKS`` in Y) that lie within the partition's height and are free across
the whole die. A track is free when a minimum-width M6 wire on it, from the
west die edge to the east die edge, keeps the M6 spacing (32 nm) from every
blocking shape:

- the top abstract's M6 obstructions, which are what the chip sees,
- the M6, V5 and V6 metal of every partition (wires, supply straps, pins
  and via plates), from the partition's DEF placed at each instance,
- every shape of the top on M6, V5 and V6: supply straps and vias, signal
  wires and vias, pins and the top's blockages.

The top's M6 keep-out over each partition is the one blockage left out,
because it is the top router's own and the abstract replaces it by the
bands. The share is taken of the partition's own 1,325 M6 tracks and must be
at least a third (``--share``). A track of the top's grid counts only within
the partition's height, so a top grid off the partitions' holds fewer free
tracks.

Beside the judged figure the script prints the tracks that are free over the
partition's width alone (``free_over_partition``). When some of these are
blocked elsewhere on the die, a line names what blocks them and how many
tracks each source takes, such as a top supply strap in a channel
(``top VSS M6``) or the abstract. The log also lists the free rows of each
partition in um. The script still fails if the top's abstract frees M6
within the spacing of the partition's own metal, and prints the clearance. A
route, via or pin form that it does not read is a failure, not a skip.

Release 1.1's top fails. Over each partition 435 tracks of the top's grid
are free over the partition alone, but none across the die. Its abstract
obstructs the channels in every band row, and the top's VDD and VSS strap
pieces on M6 in the channels stand in 90 of those tracks each. On that
release's final DEF and abstract, rebuilt from ``f22d7f9``
(``runs/release_1_2.rst``), the script printed:

.. code-block:: text

   FIGURE m6_bands u_bank0 tracks 1325 free 0 share 0.0000 top_grid_tracks 1324 free_over_partition 435 metal_clearance_nm 64.0 abstract_obstructions 16
   u_bank0 loses 435 tracks free over it to shapes beyond its width: top abstract M6 (435), top VDD M6 (90), top VDD V5 (90), top VSS M6 (90), top VSS V5 (90), top VDD V6 (85), top VSS V6 (85), top signal wiring (2)
   FAIL m6 bands: under 33.3% of the M6 tracks free across the die: u_bank0 0 of 1325 (0.0%), u_bank1 0 of 1325 (0.0%), u_bank2 0 of 1325 (0.0%), u_bank3 0 of 1325 (0.0%)

The other three partitions print the same lines. The committed case of
``make targets-bad`` holds release 1.1's partition placements and its
abstract's outline and M6 obstructions, without its supply straps, and
fails on the abstract alone (``top abstract M6 (435)``). A run on the full top DEF
takes about 10 s. The release 1.1 figure in the results below, 450 tracks,
was counted by the earlier version of the script on the partition's own grid
over the partition's width alone.

Scan shift simulation
---------------------

The bench ``tb/scan/scan_shift_tb.sv`` holds the partition netlist in shift
mode (``scan_mode`` and ``scan_en`` at 1, both clock pins on one 4 ns clock),
drives a random bit into every ``scan_in`` each cycle and records every
``scan_out``. It then finds, for each chain, the delay at which the output
repeats the input, plain or inverted, and compares it with the chain's length
and inversions in the description. A chain whose output repeats no input
fails. The simulator builds the bench through its Verilator interface
(``SCAN_SIMULATOR``, see ``tools/``) in about 5 s.

``tb/scan/scan_prepare.py`` writes the chain list for the bench and the cell
models. The gates are the kit's RVT models, with a copy of each module for
LVT and SLVT, since the kit ships RVT models only. The registers, the clock
gate and the lockup latch are the bench's own (``tb/scan/scan_cells.v``).
The kit builds its registers from primitives, whose outputs change in the
same region as the clock tree's gates, and a chain of them shifts several
flops in one edge in a zero-delay simulation.

The netlist is the partition's final netlist once the layout writes it
(``12_final.v``), and the scan-stitched one (``5_stitch.v``) until then.

Scan shift simulation of the top
--------------------------------

``make targets-scan-top`` shifts random data through all 87 chains of the
top at once. The netlist is the top's final netlist with the partition's
final netlist linked in under ``u_bank0`` to ``u_bank3``, about 176,000
cells besides fill and taps. The bench (``tb/scan/scan_top_tb.sv``) drives
only what a tester drives: ``clk`` at 1 GHz, ``rst_n``, ``ring_rst_n``,
``scan_mode``, ``scan_en`` and ``scan_in``. It holds reset for eight cycles
of ``clk`` in functional mode, where every bit of ``scan_clk_out`` must stay
at 0, then raises ``scan_mode`` and ``scan_en`` and lets the top's own
divider make the four shift clocks. From then on it knows the shift clocks
only from ``scan_clk_out``. At each rising edge of ``scan_clk_out[i]`` it
waits 250 ps, samples ``scan_out`` of the chains of clock ``i`` and drives
their next ``scan_in`` bit.

``scan_prepare.py top`` writes the bench's chain list from the two chain
descriptions of the flow. Bit ``17i+j`` is chain ``j`` of ``u_bank<i>`` on
``scan_clk_out[i]``, two flops longer than the partition's description gives
it because of its head and tail register. The two registers are alike, so
together they leave the chain's polarity as the partition's inversions give
it. Bits 68 to 86 are the top's own chains on ``scan_clk_out[0]``, as the
top's description gives them. The step fails if a head or tail register is
missing from the top's excluded registers, if the chains do not cover the
scan bits from 0 on, if the two netlists define a module of the same name,
or if either netlist holds a lockup latch (``DLLx1``), because neither
description lists one.

The bench judges each chain on three counts:

* the delay from ``scan_in`` to ``scan_out`` in cycles of its clock, which
  must equal the length;
* plain or inverted, which must match the parity of the inversions;
* the edge that moves ``scan_out``, which must be a rising edge of the
  chain's own ``scan_clk_out``, with the change seen within 250 ps and never
  between edges.

A lockup latch at the end of a chain, or a last flop on another shift clock,
moves the output 1 to 3 ns after the chain's own edge, and fails the third
count. The bench also checks that each ``scan_clk_out`` bit rises every 4 ns
and that ``scan_clk_out[i]`` rises ``i`` ns after ``scan_clk_out[0]``. It
prints ``PASS scan chain N`` or ``FAIL scan chain N:`` with the reason for
every chain, and ``SCAN PASS`` only when every check passed.

The default netlists are the flow's own (``build/wmb_top/pnr/12_final.v``
and ``build/wmb_bank/pnr/12_final.v``), as for the partition bench, because
the chain descriptions come from the same results folders, and after a
layout rebuild the sign-off copies lag until sign-off runs again. To
read the sign-off copies, set ``SCAN_TOP_NETLIST`` and
``SCAN_TOP_BANK_NETLIST``. The bench is built like the partition's
(``SCAN_TOP_SIMULATOR``, by default ``SCAN_SIMULATOR``), in about 10 s.
Verilator builds the same bench too, with
``SCAN_TOP_SIMULATOR='$(SCAN_VERILATOR)'``, but takes about five minutes.

For the bad input, ``make targets-bad`` copies the top's netlist with
``u_bank1.scan_in[3]`` tied low (``scan_prepare.py cut-boundary``), which cuts
top chain 20 (17 x 1 + 3) between its head register and the partition. The
bench must fail that chain alone.

On the release 1.5 layout it passed all 87 chains (890 random bits, seed 1,
``runs/release_1_5.rst``). The table gives the
figures of release 1.2's run with seed 1 on its final netlists, whose top has
75 chains, bits ``16i+j`` for the partitions and 64 to 74 for its own. The
same run on the sign-off copies
(``build/signoff/<level>/layout/final.v``) and a build in Verilator gave
the same lines.

=================================  ==================================================
Item                               Figure
=================================  ==================================================
partition core chains at the       586 flops, true (587 and inverted for chains
top's ports                        4, 9 and 14 of each partition)
partition ring chains              124 flops, true
top's own core chains 64 to 73     630 flops, true (631 and inverted for chain 73)
top's own ring chain 74            80 flops, true
shift clocks                       a 4.0 ns period, clocks 1 to 3 at 1.0, 2.0 and
                                   3.0 ns, the first edge of ``scan_clk_out[0]``
                                   0.75 ns after ``scan_mode`` rose
lockup latches                     none described, none in the netlists, every
                                   output moved at its own clock's rising edge
cycles shifted                     887 on each clock
build and run                      8 to 10 s build, under 1 s run (273 s and 25 s in
                                   Verilator)
result                             ``SCAN PASS: 75 chains``
bad input                          only chain 19 failed, its output repeating no
                                   input bit
=================================  ==================================================

Bad inputs
----------

``make targets-bad`` runs each script on an input that it must reject, and
passes only if every script fails for the reason that the input was made to
show.

===============  ========================================================  ==========================
Script           Bad input                                                 Expected failure
===============  ========================================================  ==========================
utilization      ``tests/cases/targets_crowded_bank.def``, 82% used        ``utilization_pct``
utilization      a copy of the placed partition's DEF made at run time     ``utilization_pct``
                 without its four highest rows, two outline steps lower
channels         ``tests/cases/targets_wide_channels.def``, a 15 um        channel ``u_bank1-u_bank2``
                 channel, with ``targets_partition.lef``
SLVT share       ``targets_crowded_bank.def``, 6 of 14 cells in SLVT       ``slvt_pct``
hold buffers     ``targets_crowded_bank.def``, 31% of the area in          ``hold_buffer_area_pct``
                 ``hold<N>`` buffers
chain lengths    a description written at run time, chain 1 of 651 flops   chain 1
shift slots      ``targets_crowded_bank.def``, clock pins on the port net  ``no clock tree``
flat timing      a partition netlist that does not exist                   cannot read
port buffers     the partition's synthesized netlist, which has no port    2,440 ports unbuffered
                 buffers yet
port buffers     a copy of the top's final netlist made at run time,       ``noc_rsp_ready`` alone
                 with the buffer at ``noc_rsp_ready`` taken out (up to
                 release 1.1 the one at ``rst_n``, which in release 1.2
                 meets an inverter of a chain)
IR drop          ``tests/cases/targets_ir_report.json``, 1.0% on VDD       partition VDD
scan shift       a copy of the netlist made at run time, with chain 3's    chain 3
                 flop 100 fed a constant
scan shift, top  a copy of the top's netlist made at run time, with        chain 20
                 ``u_bank1``'s ``scan_in[3]`` tied low
track grids      release 1.1's top DEF (``TRACKS_BAD_DEF``)                ``u_bank0`` M4 Y 24 nm and
                                                                           M6 Y 8 nm off
track grids      a copy of the top's header and partitions made at run     ``u_bank1`` M1 Y 8 nm off
                 time, with ``u_bank1`` 8 nm higher
M6 bands         release 1.1's partition placements (the track case) with  ``u_bank1`` loses tracks to the
                 its abstract cut to its outline and M6 obstructions       top abstract on M6
                 (``tests/cases/targets_top_1_1_abstract.lef``, cut by
                 ``make targets-m6-bands-case``), which close every band
                 row in the channels
M6 bands         a copy of the top's final DEF made at run time, with one  ``u_bank0`` loses tracks to a
                 M6 supply wire over the partition's first band in the     top supply wire on M6
                 channel between ``u_bank0`` and ``u_bank1``
===============  ========================================================  ==========================

Results
-------

The figures below were read on the release 1.5 layouts (``runs/release_1_5.rst``):
the partition and the top with the final netlists, parasitics and reports
of their whole sign-off runs (``build/signoff/wmb_bank``,
``build/signoff/wmb_top``) and of the shift-workload runs
(``build/signoff/wmb_bank-shift``, ``build/signoff/wmb_top-shift``), in the
working tree; the clean clone of ``0846697`` rebuilt the same layouts byte
for byte and ran the same scripts (``make -k targets SLOT_PARASITICS=extracted``).

=======================  ==========================================  ==========  ==========================================
Target                   Figure                                      Verdict     Measured on
=======================  ==========================================  ==========  ==========================================
partition utilization    50.03% placed (within 0.326 points);        pass        ``6_detail.odb``, then ``12_final.odb``
                         53.02% final: clock tree +0.92, hold
                         buffers +2.19, repair +0.31, resized
                         -0.11, removed -0.32 points
partition SLVT share     3.41% of 39,046 instances                   pass        ``12_final.odb``
partition hold buffers   4.889% of the cell area (4,139 buffers)     pass        the same
top channels             10.512 um, all three                        pass        top ``12_final.odb``
top SLVT share           6.64% of 33,237 instances                   pass        the same
top hold buffers         5.549% of the cell area (4,632 buffers)     pass        the same
partition chains         16 of 631 or 632 flops, 1 of 122            pass        ``scan_chains.txt`` of the partition
top chains               own 605 at most, partition chains with      pass        ``scan_chains.txt`` of both levels
                         head and tail 634 at most
shift clock slots        100.2 ps at SS, 74.0 ps at FF, worst        pass        top sign-off parasitics (extracted)
flat timing              functional setup +5.0 ps at SS; hold        pass        final netlists and SPEF of both runs
                         +8.8 ps at FF and +37.8 ps at SS in both
                         modes
port buffers             3,252 switching ports buffered, 5 quiet     pass        ``build/signoff/wmb_top/layout/final.v``
                         ports excluded, 0 unbuffered                            and the partition's
IR drop at 1.25 times    func: partition 0.774%, top 1.890%, sum     pass        reports of both levels and workloads
                         2.648%; shift: 0.240%, 0.677%, 0.917%
                         (the worse rail of each figure)
partition scan shift     17 chains of the described length and       pass        partition ``12_final.v``, seed 1
                         polarity
top scan shift           87 chains of the described length,          pass        both final netlists, seed 1
                         polarity and clock
track alignment          48 of 48 grids (4 partitions, M1 to M6,     pass        top ``12_final.def``, the partition's
                         x and y) on the top's                                   ``12_final.def`` and abstract
M6 bands                 465 of 1,384 tracks free across the die     pass        top ``12_final.def``, both abstracts,
                         over each partition (33.6%), on the top's               the partition's ``12_final.def``
                         grid; partition metal 64 nm clear
=======================  ==========================================  ==========  ==========================================
