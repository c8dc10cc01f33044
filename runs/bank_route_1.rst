Bank partition, first route
===========================

This run takes ``wmb_bank`` from the second placement (`bank_place_2
<bank_place_2.rst>`_, 167.400 x 84.780 um) through the clock tree, repair,
global and detailed routing, fill, the final database and the hand-off views.
Each stage after placement times both modes (``func`` and ``shift``) at SS and
FF, with the constraints read again once the tree is built, so that the port
budgets count from the registers' mean clock arrival.

Clock tree
----------

One tree is built from ``clk`` and a small one from ``ring_clk``. Clock gates
are balanced against the free branches, the skew is bounded at 40 ps, and clock
wires are estimated on M5. The five SRAMs are taken off the clock net before
the tree is built. Afterwards each one is hung on a copy of the nearest leaf
buffer of the register tree, driven from that buffer's input. In a trial that
connected them to the leaf net itself, the SRAM clock pins made that leaf
buffer about 30 ps slower than its neighbours, so each SRAM was clocked late
against the registers that drive its inputs. The copy is placed beside the
leaf buffer it copies, because the whole sign-off run found the worst IR drop
of the partition (0.816% on VSS) under such a copy at the end of a short row
beside SRAM 0, where the copy first stood.

SLVT clock buffers took the insertion delay from 285 to 308 ps down to 234 to
255 ps (``clk``, 20.8 ps of skew by the tree, 57 ps by the timer with the
derates). The ring tree has 9 buffers and 65 to 67 ps of latency.

Hold
----

Right after the tree, 2,463 ends missed hold at SS and 2,895 at FF in the
functional mode, down to -53.8 ps. Nearly all of them were registers fed
straight from the request and data-array inputs, whose minimum input delay is
0 against the mean clock arrival, so the derates on about 250 ps of tree cost
each of them about 25 ps. In a trial, repair on the endpoints alone put in 6,125
buffers (8.1% of the cell area, over the specification's 8%). The flow now adds the
hold delay of an input once, behind its port buffer, where setup has 60 ps to
spare (1,519 cells in four rounds). Repair pads the rest with 2,479 buffers
after the tree and 872 at global route. Hold buffers end at 6.2% of the cell
area (4,870 cells, 380 um2), counting the input cells (``hold_input*``).

Results
-------

=====================  ==========  ======  ==========  ==========  ==========  ========  =====
Stage                  Cell um2    Util    Setup SS    Hold SS     Hold FF     Overflow  DRC
=====================  ==========  ======  ==========  ==========  ==========  ========  =====
placement              5,575.5     49.9%   +59.2       not timed   not timed   n/a       n/a
tree, before repair    n/a         n/a     +27.6       -32.8       -53.8       n/a       n/a
tree, repaired         6,015.6     53.1%   +38.4       +26.5       +5.8        n/a       n/a
global route           n/a         n/a     +35.5       +27.5       +6.0        0         n/a
detailed route         n/a         n/a     +40.9       +29.5       +6.4        n/a       0
final, filled          6,085.0     53.7%   +40.9       +29.5       +6.4        n/a       0
=====================  ==========  ======  ==========  ==========  ==========  ========  =====

Slack is the worst in picoseconds over both modes, with TNS 0 at every stage
from the repaired tree on. Placement is on estimated wires and ideal clocks,
the tree and global route on estimated wires, and the last two rows on
extracted parasitics. The shift mode's worst hold equals the functional one,
and its setup slack is +207.6 ps at SS.

Trial routes left one track of overflow over the SRAM row, where horizontal
wires cross on M6 alone. M6 now keeps 10% of its tracks in reserve instead of
20%, and the stage routes every net again when the incremental route after the
repairs leaves overflow. It stops on any overflow that remains. The detailed
route went from 2,715 violations to 0 in six iterations, with 234,355 um of
wire and 367,666 vias, and the M6 keep-out bands kept free. Extracted timing
needed no repair after routing.

The final layout has 37,538 cells, 4.5% of them SLVT, in a die of 167.400 x
84.780 um.

Sign-off
--------

One whole sign-off run took the layout in which each SRAM clock copy still
stood at its SRAM (setup +36.0 ps, hold +5.4 ps by the flow). Its verdict was
SIGNOFF FAIL with 25 checks passed and three failed:

- ``rtl``: 1,610 of 8,793 registers and 35 of 720 SRAM inputs differ from the
  RTL. The partition's RTL changed after the netlist was synthesized (request
  and response ports registered, CAM free index made one-hot), so the layout
  holds the older design. ``equiv`` passes, so the final netlist equals the
  synthesized one.
- ``ir``: ``drop/VSS: 0.81557 % (at most 0.8), 5.71 mV at clkbuf_memory_0
  (20.979, 54)``. The copy of a leaf buffer that clocked SRAM 0 stood at the
  end of a short row beside the SRAM's halo, where its neighbours in the
  normal rows saw 0.5 mV. The copies now stand beside the leaf buffers.
- ``record``: ``runs/signoff.csv`` has no row for ``wmb_bank`` yet.

Its figures, at the functional mode unless named:

=========================  ==============
Figure                     Value
=========================  ==============
setup slack, SS            +36.6 ps
setup slack, shift SS      +177.8 ps
hold slack, FF (both)      +4.9 ps
hold slack, SS (both)      +29.0 ps
hold slack, TT (both)      +16.6 ps
clock latency, skew        229 ps, 33 ps
port skew                  13.7 ps
clock slew                 31.2 ps
power                      46.4 mW
IR drop                    0.816%
router violations          0
utilization                53.5%
=========================  ==============

Slack, electrical, clocks, sdc, constrained, exceptions, routing, drc, lvs,
grid, placement, macros, equiv, crossings, structure, bench, gatesim,
coverage and mutants passed.

The layout with the clock copies beside their leaf buffers was then checked
with ``--only ir,slack``. Both passed: IR drop 0.539% (3.77 mV), setup +42.5 ps
at SS and hold +4.7 ps at FF in both modes. Two later runs of the whole flow
gave the same final DEF, byte for byte.

What failed or went unchecked
-----------------------------

The layout holds the netlist synthesized before the last RTL change, so the
``rtl`` check fails until the partition is synthesized again and the flow run
on the new netlist. The final layout was checked by ``ir`` and ``slack``
alone; the other checks of the whole run were made on the layout before the
SRAM clock copies moved. The run record row is missing. The SRAM model has a
typical view only, so every figure through an SRAM is an estimate. Hold at FF
is met by 4.7 ps inside the partition, about the margin that flat timing of
the levels is known to take.
