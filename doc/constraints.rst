Cunner-WMB timing constraints
=============================

Both hardened levels are constrained in two modes, each in a file of its own
under ``constraints/``. The functional mode (``func``) runs ``clk`` at 1.2 GHz
and the register ring at 100 MHz. The shift mode (``shift``) runs ``clk`` at
1.0 GHz and shifts every chain on one of four 250 MHz phases that the top
derives from it. Times are in picoseconds and loads in femtofarads, the units
of the ASAP7 libraries.

==========================  =====  ============================================
File                        Mode   Read by
==========================  =====  ============================================
``wmb_bank.func.sdc``       func   synthesis, the layout flow, sign-off
``wmb_bank.shift.sdc``      shift  sign-off
``wmb_top.func.sdc``        func   synthesis, the layout flow, sign-off
``wmb_top.shift.sdc``       shift  sign-off
==========================  =====  ============================================

Every port budget counts from the mean clock arrival at the level's own
registers. Each file sources ``/opt/signoff/sdc.tcl`` and takes the clock
words of every port delay from ``at_mean_arrival``, which gives the plain clock
before the clock tree is built and adds a reference pin after it. Source the
file again after clock tree synthesis, so that the reference pin is set.

Clocks
------

====================  =====  ======  ======================================================
Clock                 Mode   Period  Source
====================  =====  ======  ======================================================
``clk``               func   833.3   port ``clk``, both levels
``ring_clk``          func   10000   port ``ring_clk``, both levels
``clk``               shift  4000    port ``clk`` of the partition
``ring_clk``          shift  4000    port ``ring_clk`` of the partition
``clk``               shift  1000    port ``clk`` of the top
``shift_clk0``        shift  4000    ``u_test.u_phase0_buffer.u_buf/Y``, clk edges 1, 5, 9
``shift_clk1``        shift  4000    ``u_test.u_phase1_buffer.u_buf/Y``, clk edges 3, 7, 11
``shift_clk2``        shift  4000    ``u_test.u_phase2_buffer.u_buf/Y``, clk edges 5, 9, 13
``shift_clk3``        shift  4000    ``u_test.u_phase3_buffer.u_buf/Y``, clk edges 7, 11, 15
``scan_clk_out0`` to  shift  4000    ports ``scan_clk_out[3:0]``, one copy of each phase
``scan_clk_out3``
====================  =====  ======  ======================================================

The two flops of the Johnson counter divide ``clk`` by four. The generated
clocks are defined on the buffer behind the counter rather than on the flops,
because a clock on a divider's own output stops the clock tree builder. Edge
numbers count the edges of ``clk``, so phase ``i`` rises ``i`` ns after phase 0.
The four phases exist only inside the top, so a tester can't see where
their edges fall. The top therefore forwards each phase on its own output,
``scan_clk_out[i]``, through an AND gate (``u_test.u_scan_clk<i>_and``) that
``scan_mode`` enables, and the scan ports are timed against the forwarded
copies. The forwarded clocks (``scan_clk_out0`` to ``scan_clk_out3``) are
generated clocks on the output ports, with the phase buffer as source, so
their latency includes the AND gate and the wire to the pin. In functional
mode the clock muxes pass ``clk`` and ``ring_clk``, and ``scan_clk_out`` is a
constant 0, so no shift clock is defined there.

A partition sees only its own phase. In shift mode both of its clock pins carry
that phase, so the partition's shift file defines ``clk`` and ``ring_clk`` as
two 4 ns clocks with the same edges.

Case analysis
~~~~~~~~~~~~~

=============  =====  =====  ==================================================
Port           func   shift  Effect
=============  =====  =====  ==================================================
``scan_mode``  0      1      selects the clock at every mux, runs or clears the divider
``scan_en``    0      1      scan flops take D or SI, clock gates pass the clock in shift
=============  =====  =====  ==================================================

Both resets stay free in both modes and are timed as asynchronous inputs.

Margins
-------

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock, forwarded
clocks included. Cell and net delays are derated by 5% early and late on clock
and data paths. The ``fakeregfile_64x64`` model has a typical view only, so its
delays are derated by 10% each way at every corner. Figures that rest on it are
estimates.

Partition budgets
-----------------

The partition's ports towards the top are derived from a register at each end
and one repeated wire of at most 350 um, the longest request broadcast in the
strip. The figures below were timed at SS on a chain of library cells with the
platform's signal wire (32.3 ohm/um, 0.173 fF/um) and a clock slew of 50 ps.

====================================================  ======
Part of the path                                      ps
====================================================  ======
Clock to output of a scan flop (``SDFHx1``)           87
350 um of wire with three ``BUFx8`` repeaters         296
Port buffer and 20 um to the register                 65
Setup of a scan flop                                  31
====================================================  ======

With the 5% late derate and about 15 ps at each end for the derate on a clock
tree of some 300 ps, a path into the partition needs 417 ps outside it and
116 ps inside, plus the 25 ps of uncertainty, out of 833 ps. Splitting the
275 ps left over evenly gives an input budget of 550 ps: the top must bring the
signal to the pin 550 ps after its edge, and the partition keeps 283 ps. On the
way out, the partition needs 175 ps from its edge to the pin and the top 358 ps
from the pin to its register, which splits the same way at 500 ps. Each side
keeps about 135 ps of margin.

In shift mode the top's own flops run on phase 0, which lies 1 to 3 ns from a
partition's phase. The worst case is a path of 1 ns: from the top into
partition 1, and out of partition 3 back to the top. Counted from the
partition's own edge that gives budgets of 3 ns plus the outside part of the
functional path, rounded to 3.4 ns. The scan chains and the data-array ports
keep 1.6 ns in shift mode, because their registers at the other end run on the
partition's own phase.

==================================================  =====  ======  ======
Ports of ``wmb_bank``                               Mode   Input   Output
==================================================  =====  ======  ======
``req_*``, ``rsp_*``, core chains 0 to 15           func   550     500
``ring_in_*``, ``ring_out_*``, ``ring_node_id``     func   4000    4000
ring chain 16                                       func   4000    4000
``da_*``                                            func   330     330
``req_*``, ``rsp_*``, ring ports                    shift  3400    3400
``scan_in``, ``scan_out``                           shift  1600    1600
``da_*``                                            shift  1600    1600
==================================================  =====  ======  ======

The data-array inputs' minimum delay is -25 ps, not 0, in both modes (see
*Top budgets*).

The ring budget is the top's ring budget. A ring node is a register at each
end of a wire of under 200 um, so both sides keep several nanoseconds.

Top budgets
-----------

================================  =====  ===================  =====  ======
Ports of ``wmb_top``              Mode   Clock                Input  Output
================================  =====  ===================  =====  ======
``noc_req_*``, ``noc_rsp_*``      func   ``clk``              450    450
``da0_*`` to ``da3_*``            func   ``clk``              330    330
``ring_in_*``, ``ring_out_*``     func   ``ring_clk``         4000   4000
core chains                       func   ``clk``              333    333
ring chains (16, 33, 50, 67, 86)  func   ``ring_clk``         4000   4000
bits 17i to 17i+16                shift  ``scan_clk_out<i>``  1600   1600
bits 68 to 86                     shift  ``scan_clk_out0``    1600   1600
``noc_*``, ring ports             shift  ``shift_clk0``       1600   1600
``da<i>_*``                       shift  ``shift_clk<i>``     1600   1600
================================  =====  ===================  =====  ======

The NoC, data-array, ring and shift-mode scan budgets are those of the
specification. Ports that carry no traffic in a mode are still timed, against
the clock of the registers they meet, at 40% of its period, the share of the
scan budget.

Every budget counts from the mean clock arrival at the registers, as
sign-off reads it, the data-array ports' too. These ports join the
partitions' pins by abutment, so no cell of the top can pad them, and their
hold slack depends only on where each partition's registers see the edge
against that mean. With a minimum delay of 0 on both sides, the window
between input and output hold was 4 to 10 ps wide at FF, because the
reference register shares little of the partition's clock path and the
derates act on the rest (``runs/top_route_4.rst``). Two things widen and
use it:

- The partition's data-array inputs carry a minimum input delay of -25 ps
  in its own files (``-min -25``, tighter than the specification's 0), so
  its layout puts 25 ps of hold delay behind each of them.
- The top's clock stage moves each partition's ``clk`` pin, one delay cell
  at a time and then by the last cell's threshold voltage, to where the
  worst hold slack of its data-array ports over both modes and both corners
  is largest (``flow/top_clocks.tcl``), and the ECO does it again on the
  routed top. From release 1.2 each output's hold is counted from the
  midpoint between the early and late arrival of the budget's reference
  register, where the budget counts from: the router counts an output's
  hold from the late arrival and sign-off from the early one, and the
  router's reading had set the pins so late that sign-off found the inputs
  short (``runs/signoff_top_5.rst``). Timed as sign-off times them (an
  OpenROAD session on the sign-off database of release 1.2), the window
  at FF is 73 to 78 ps wide, the inputs hold 23 to 40 ps and the outputs
  37 to 53 ps; the 4 to 10 ps above were read in the router's way.

Earlier layouts counted these budgets from the partition's chain head and
tail registers in the top, which share the partition pin's tree below its
clock mux. Those registers saw the edge 10 to 36 ps after the mean at SS,
and sign-off's ``sdc`` check, which reads every budget against the mean,
failed the ports (``runs/signoff_top_1.rst``, ``runs/signoff_top_2.rst``).

The top's ``scan_in`` and ``scan_out`` are 87 bits wide. Bit ``17 * i + j``
carries chain ``j`` of partition ``i`` (bits 0 to 67), bits 68 to 85 carry
the top's core chains 0 to 17, and bit 86 carries the top's ring chain. In
each partition, chains 0 to 15 hold the core flops and chain 16 the ring
flops, because the two clock pins of a partition come through separate muxes
and trees. Every partition chain starts and ends at a head and a tail
register in the top (``u_test.u_bank<i>_scan_link``), clocked by the muxed
clock of its chain, so no chain crosses a phase or a tree.

In shift mode each scan bit is timed against the forwarded clock of its phase,
as the tester sees it. The 17 bits of partition ``i`` are timed against
``scan_clk_out[i]``, and the top's own 19 bits against ``scan_clk_out[0]``,
because the top's core and ring flops both shift on phase 0. Inputs may change
up to 1.6 ns after the rising edge of the forwarded clock, and outputs are
valid 1.6 ns before its next rising edge. In functional mode the scan ports are
held still and timed against ``clk`` (core chains) or ``ring_clk`` (ring
chains), at 40% of the period.

Drivers and loads
-----------------

Every input is driven by a ``BUFx4_ASAP7_75t_R``, which stands for the last
repeater of a wire in the top or in the chip and is weaker than the ``BUFx8``
of the budget. Every output drives 10 fF: the 0.8 fF of a ``BUFx8`` input and
50 um of wire. Clock ports get the same driver. The partition's timing views
are written from a copy of its file without the ``set_driving_cell`` lines, so
that the driving cell is not counted into every arc of the model.

Exceptions
----------

======================================================  =========  ===================================================
Exception                                               Files      Reason
======================================================  =========  ===================================================
``set_case_analysis`` on ``scan_mode`` and ``scan_en``  all        static in each mode, as the table above gives
``set_max_delay`` from ``ring_clk`` to ``clk``          bank       every crossing passes a synchronizer or is held
``set_max_delay`` from ``clk`` to ``ring_clk``          bank, top  every crossing passes a synchronizer or is held
``set_false_path -hold`` between the two clocks         bank, top  no hold relation exists between asynchronous clocks
``set_max_delay`` from ``rst_n`` and ``ring_rst_n``     all        asynchronous assertion, synchronized release
``set_false_path -hold`` from both resets               all        removal is covered by the synchronizer
generated clocks on the phase buffers                   top shift  the divider's four phases
generated clocks on ``scan_clk_out``                    top shift  the forwarded phases, which time the scan ports
======================================================  =========  ===================================================

Every ``set_max_delay`` is 833 ps with ``-ignore_clock_latency``, one core
period in both modes. A toggle and the data it qualifies change on the same
edge, and the data are read at least two core cycles after the toggle's first
synchronizer stage, so 833 ps leaves them a full cycle. In shift mode the partition's two clock pins carry the same phase
but reach it through separate muxes and trees in the top, up to 300 ps apart.
The crossings between them keep the functional bound there, and no scan chain
crosses between them. The top's own logic crosses only from ``clk`` to
``ring_clk`` (the Gray-coded queue level), so the top bounds that direction
alone.

Synthesis reads the functional file. It times port delays from the clock's
source and estimates the tree, so an output loses and an input gains the
estimated tree depth (about 200 ps) against the placed timing, which counts
from the mean arrival at the registers. Judge port paths at placement.
