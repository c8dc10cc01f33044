Top level, first route to GDS
=============================

This run takes ``wmb_top`` from placement through the clock tree, clock
balancing, repair, global and detailed routing, fill, the final database and the
GDS merge with the partition's own GDS. The netlist is the one with a register
after each half merge (12,964 cells, 6,519 flops), on the 68.04 um strip that
`top_place_3 <top_place_3.rst>`_ chose, in a die of 700.920 x 152.820 um. The
four partitions are ``wmb_bank`` read from its views of 20:28 (the routed
partition with the four-slot pending table): abstract, one timing model for
each corner, and GDS. Every stage after placement times both modes at SS and
FF with the partition model of that corner. The run folder is
``build/wmb_top/pnr`` (8 threads). Trials ran in ``build/wmb_top-exp`` (4
threads) on the earlier netlist and the earlier partition.

Clock tree
----------

The partition's tree settings serve the top too: SLVT buffers, clock wires
estimated on M5, a 40 ps skew bound, and the queue SRAMs taken off the clock
before the tree is built and hung on copies of the nearest leaf buffers after
it. The leaf search now follows the SRAM's own clock net back to its root,
which at the top is the core clock mux and not the clock port.

===========  =====  =======  ================  =====================
Clock        Sinks  Buffers  Latency ps        Registers apart, timer
===========  =====  =======  ================  =====================
clk          6,431  633      256.2 to 577.8    152.1 ps
ring_clk     96     60       274.7 to 340.1    48.6 ps
===========  =====  =======  ================  =====================

The builder drives each partition's clock pin early, by about the model's
clock tree path, and puts its own delay ahead of the core clock mux. Shift mode
then sees none of that balance: each phase runs from the divider to its mux
and through the functional tree below it. Before any balancing, hold missed by
519.1 ps at SS in shift mode, and bank 0, whose mux has 190 ps of tree below it
to reach its pin, was 170 ps late on its slot.

Clock balancing
---------------

A new step of the clock repair stage (``flow/top_clocks.tcl``) balances what
the builder cannot see, at SS and FF, with SLVT buffers as delay cells:

- The Johnson divider is clocked from the ``clk`` port ahead of the tree.
  Every shift phase then reaches the registers about 500 ps sooner, and the
  derates act on that much less clock path. In functional mode the divider is
  held cleared.
- Each partition's ``clk`` pin gets delay cells until its registers (pin
  arrival plus the model's clock tree path at the pin's slew) lead the chain
  head and tail registers on the same muxed clock by 8 ps at the later corner
  (two cells each). The ring pins came 7 to 9 ps late and cannot be made earlier
  by delay cells.
- The phases are delayed at the shift input of each clock mux: first the core
  mux, until no partition is late on its slot, then the top's ring mux, then
  each partition's two muxes onto their slots (0 to 26 cells each). The
  shift inputs carry only the phases, so the functional tree is untouched.
- Each forwarded shift clock gets 31 or 32 cells ahead of its AND gate, so that
  ``scan_clk_out[i]`` leaves with the edge at its partition's head and tail
  registers.
- Each SRAM's clock buffer is moved up the tree, 3 to 5 buffers, until the SRAM
  is clocked 30 ps ahead of the registers, because its inputs need 50 ps of
  hold.

The slots after balancing, by the stage's own measure (midpoint of the model's
early and late tree at the pin's slew), lie within 11 ps at FF and 52 ps at SS,
every partition early. The project's slot script on the final database, whose
model latency is the whole range of the tables, gives
``slot_error_max_SS_ps 74.7`` and ``slot_error_max_FF_ps 62.4`` against the
limit of 150 ps, and passes.

Constraints
-----------

The data-array ports ``da<k>_`` pass straight to partition ``k``'s north pins,
so no cell of the top can pad their hold. Their budgets now count from the
partition's own clock: the head and tail registers on its muxed clock, nearest
their mean at every corner (``at_group_arrival`` in both SDC files), in both
modes. These registers share the partition pin's tree below its mux, so the
reference follows the partition across corners. The locked budgets stay: 0 and
330 ps in functional mode, 0 and 1,600 ps in shift mode. The NoC and scan ports
keep the mean arrival of their clock and get hold cells.

Hold and routing repair
-----------------------

The kit's HB delay cells are freed for hold repair (``hold_cells``). They give
about twice the delay of a buffer for the area. On the earlier netlist, repair
with buffers alone took 5,721 cells (11.4% of the cell area) and still missed
hold in shift mode by 43.7 ps.

Three trials on the earlier netlist set the repairs on the global route. With
the placement's 20 ps setup margin, setup repair swapped some 6,000 cells to
faster ones, and hold repair then added 6,000 to 6,100 buffers, with or without
buffer removal and downsizing. The top's settings now repair setup on the
global routes only where it misses, without taking out buffers or sizing down,
and hold only where it misses by over 20 ps, which leaves the rest to the
extracted routes. The fresh global route that follows an incremental one with
overflow gets 200 rounds, and up to 20 tracks of overflow may go on to the
detailed router.

=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
Stage                  Cells     Cell um2  Setup SS    Hold SS     Hold FF     Hold FF     Overflow  DRC  Hold area
                                           func        func/shift  func        shift
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
placement              22,290    3,752.5   +78.6       not timed   not timed   not timed   0         n/a  0
tree, before balance   n/a       n/a       -27.0       -519.1      -91.4       -342.6      n/a       n/a  n/a
balanced, repaired     24,111    3,907.8   +6.1        +17.7       +3.7        -1.8        n/a       n/a  4.43%
global route           36,534    4,925.7   -16.9       +14.8       -4.4        -4.4        15        n/a  3.53%
detailed route         n/a       n/a       n/a         n/a         n/a         n/a         n/a       0    n/a
extracted, repaired    37,715    4,996.3   +16.8       +5.6        +1.4        -7.9        n/a       0    4.90%
final, filled          37,715    4,996.3   +16.8       +5.6        +1.4        -7.9        n/a       0    4.90%
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========

Slack is the worst in picoseconds, TNS is 0 wherever setup is met, and setup at
FF and in shift mode has over 100 ps in hand at every stage. Hold area is the
share of the cell area in cells named ``hold*``: 3,546 cells and 244.8 um2 at
the end, against the specification's 8%. Fill and taps are not counted. The
last row's cell count leaves the fill out.

The 229 ends that still miss hold at FF in shift mode are all ``da<k>_rsp_data``
and ``da<k>_req_credit`` into the partitions, by 0.1 to 7.9 ps, which the top
cannot pad. The router's timer gives an input delay with a reference pin no
credit for the clock path it shares with the capturing register. The sign-off
timer gives it (28.5 ps on ``da0_rsp_data[0]`` in shift mode at SS, in a check
on the first final database), so these ends are judged there.

Global route and the extra buffers
----------------------------------

Repair of slew and load on the global routes inserted 12,397 buffers on 11,668
nets (``RSZ-9972``: 11,045 nets into or over blocks that need sharper edges). No
limit of the specification asks for them, and they are a quarter of the final
cell area. After the repairs the incremental route left 3 tracks of overflow,
and the fresh route 15, at the east end of the SRAM row and in the strip's
centre. The detailed router ended with 0 violations.

GDS
---

``flow/gds.py`` now also takes hardened blocks: each block's GDS replaces its
abstract, its library cells map onto the kit's, and its own cells (its top and
vias) are copied under names prefixed with the block's name. The merge took 4.5
minutes and wrote 324 MB.

Sign-off
--------

One whole sign-off run (``build/signoff/wmb_top``, 4 jobs) started on the
final database and GDS after the partition's own whole run had passed on the
same partition views and GDS. Its DRC alone cuts the top into 228 windows, of
which about 60 were done after 45 minutes, so the run was stopped unfinished at
the time limit. A second run with ``--only`` for the timing and layout checks
(``build/signoff/wmb_top-rest``) and an earlier ``--only timing`` run
(``build/signoff/wmb_top-timing``) ran beside it on the same database.

==========  ======  ==============================================================
Check       Result  Figures and lines
==========  ======  ==============================================================
lock        PASS    2 of 2
size        PASS    cells inside ``wmb_bank`` not counted
structure   FAIL    ``unread_input``: ``noc_req_addr[0]`` to ``noc_req_addr[4]``
design      PASS    14 of 14
equiv       PASS    6 of 6, compared with ``scan_en`` at 0
rtl         PASS    6 of 6
bench       PASS    13 of 13
coverage    PASS    3 of 3
gatesim     FAIL    0 of 18: from random starts (seeds 2 and 3) ``data-array request
                    queue overflow`` in ``u_bank0.u_array_port``, on both netlists
antenna     N/A     the kit has no antenna rules
lvs         PASS    7 of 7, traced to the cells' pins; ``wmb_bank`` not checked inside
placement   PASS    4 of 4
crossings   FAIL    3 of 4: ``rst_n`` and ``ring_rst_n`` reach the partitions' reset
                    pins, which the check does not take for synchronizers
routing     open    25 router markers in one tile, whose second check did not end
drc         open    about 600 markers in each finished window, in the classes of the
                    partition's passing run and also ``V6.M7.AUX.2`` and
                    ``V7.M8.AUX.2``; not judged
==========  ======  ==============================================================

The timing sessions that finished, all without a violated path:

=====  ======  ==========  =========
Mode   Corner  Setup ps    Hold ps
=====  ======  ==========  =========
func   SS      +18.9       +27.5
func   FF      +173.2      +0.8
func   TT      +124.7      +12.1
shift  SS      +126.5      +26.2
shift  TT      +397.0      +11.7
=====  ======  ==========  =========

Three of the failures were settled after the run, each checked by an
``--only`` run on the same database. ``structure`` passes with the request
address's byte offset (``noc_req_addr[4:0]``) listed as an allowed unread
input. ``crossings`` passes with the raw resets into the partitions' reset
pins listed with their reason, since each partition synchronizes them itself.
``gatesim`` passes 20 of 20: the partition's RTL assertions had judged the
random start values of its reset synchronizers at the first clock edge, and
the bench now gives both resets a falling edge before that edge.

What failed or went unchecked
-----------------------------

The whole sign-off run did not finish: DRC, routing, shift mode at FF, clocks,
sdc, electrical, grid, power, IR drop, levels and goals have no verdict from
it. The 12,397 buffers of the global
route repair were not investigated; a run without them may need fewer hold
cells and route with less overflow. The NoC inputs need up to 130 ps of hold at
SS in shift mode, because the shift phases reach the ingress registers through
about 650 ps of tree and the derates act on all of it; their hold cells cost up
to 9 ps of setup at the tree stage, which later repair recovered. The
partitions' ring pins remain 7 to 9 ps late against their head and tail ring
registers. Every slack rests on the partition's timing models and on
typical-only SRAM views, so each is an estimate.
