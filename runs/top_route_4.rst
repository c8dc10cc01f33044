Top level, fourth route to GDS
==============================

This run takes ``wmb_top`` from the floorplan to GDS with the fixes for the
two checks that the whole sign-off run of `top_route_3 <top_route_3.rst>`_
left failed or open (`signoff_top_2 <signoff_top_2.rst>`_): the functional
IR drop at the queue SRAM row, and the data-array port budgets that did not
count from the mean clock arrival. It ran in ``build/wmb_top/pnr`` at 8
threads on commit ``8cc7e07``, on a partition rebuilt with the data-array
input delay described below (``build/wmb_bank/pnr``). The trials that decided
each change ran in scratch folders and are summarized after the stages.

The flow first rebuilt the third route on this machine, at 4 threads, from
the committed files of ``7ac9972``: the partition and the top came out with
the third route's figures (21,547 cells, 3,744.5 um2, hold buffers 4.6%,
setup +10.1 ps, hold -3.4 ps at FF in shift mode on the same 32 ends).

What changed, and why
---------------------

- **Grid at the SRAM row.** The router's own static analysis (activity 0.2,
  M8 and M9 given the extraction rules' resistance, fed over the M9 pins)
  read 3.07% on VDD and 2.70% on VSS on the third route, against sign-off's
  3.01% and 2.30%, at the clock buffers at the ends of the 10 um rows between
  the queue SRAMs. There the core grid stopped 2 um from each SRAM, so at most
  one M5 pair fed a row, through 0.018 um rails, and with M7 pairs 10.8 um
  apart some SRAMs had no M7 over them. On the routed layout, with the core
  grid up to the SRAMs' edges and M5 pairs every 2.7 um: 2.60%/2.63%; with
  the SRAMs' own M5 straps 0.216 um wide as well: 2.07%/2.06%; with M7 pairs
  every 5.4 um as well: 1.46%/1.56% (cells 1.25%/1.17%, the rest at the SRAMs'
  own nodes). All three are in the settings.
- **Data-array port reference.** The port budgets now count from the mean
  clock arrival, as sign-off's ``sdc`` check reads them. A trial with the
  partitions' clock pins balanced on the mean (lead 8 ps) met the ``sdc``
  check (``build/lead/so-top-pes``: 21 of 23 items, the other two the stale
  pending rows) and sign-off's slack (setup +13.4 ps, hold +2.9 ps), but the
  partitions were then 3 to 17 ps early at FF, hold repair padded the paths
  from the partitions into the top, and the hold cells rose to 9.8% of the
  cell area, over the 8% target. Against the mean, the window between input
  and output hold at the data-array ports was only 4 to 10 ps wide at FF:
  the reference register shares little of the partition's clock path, and
  the derates act on the rest.
- **Hold delay behind the partition's data-array inputs.** The partition's
  data-array inputs now carry ``-min -25`` (tighter than the
  specification's 0), so its layout puts about 25 ps of hold delay behind
  them: 38,463 cells (37,666 before) and hold buffers 7.4% (6.5%), hold +1.7
  ps at FF in both modes by the router.
- **Partition clock edge on its port slack.** After the balance, a new step
  moves each partition's ``clk`` pin one delay cell at a time, then by the
  last cell's threshold voltage, to the largest worst hold slack of its
  data-array ports over both modes and both corners:

  =========  ============  ===========  =====================================
  Partition  Before (ps)   After (ps)   Moves
  =========  ============  ===========  =====================================
  u_bank0    -0.2          +5.3         one BUFx2 L cell
  u_bank1    0.0           +16.7        two cells
  u_bank2    +0.6          +14.4        two cells
  u_bank3    -5.9          +14.1        two cells, the last in RVT
  =========  ============  ===========  =====================================

- **Hold repair after routing.** In a trial of all the above, the router
  padded every end that met hold narrowly, for coupling and variation that
  sign-off does not model: 1,434 cells in the route repair and 1,286 in the
  ECO, and the hold cells reached 9.2%. The top's hooks now keep that repair
  to the ends that miss its margin (5 cells in the route repair, none in the
  ECO here).

Stages
------

=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
Stage                  Cells     Cell um2  Setup SS    Hold SS     Hold FF     Hold FF     Overflow  DRC  Hold area
                                           func        func        func        shift
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
placement              18,590    3,371.6   +72.3       not timed   not timed   not timed   0         n/a  0
balanced, repaired     22,230    3,678.1   +7.9        +22.3       +4.6        +4.6        n/a       n/a  5.4%
global route           n/a       n/a       +13.0       +22.0       -16.5       -16.5       4         n/a  n/a
extracted, repaired    n/a       n/a       +9.5        +16.5       +3.3        +3.3        n/a       0    n/a
ECO                    22,283    3,797.5   +9.5        +16.5       +3.3        +3.3        n/a       0    5.3%
final, filled          22,283    3,797.5   +9.5        +16.5       +3.3        +3.3        n/a       0    5.3%
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========

Slack is the router's, in picoseconds. Utilization 58.9%, SLVT 7.9% of the
instances. The router's static analysis of this layout reads 1.64% on VDD at
the row end west of ``u_queue.u_data0`` (295.1, 19.2 um), where three clock
buffers stand 2 um from the last M5 pair, and 1.56% on VSS.

Trials
------

Each trial ran the flow from the floorplan in a scratch folder; only the final
figures are given. The thread count differed from 8 in some, so they do not
repeat the main run exactly.

==========================================  ==========  =========  ===========  ===========
Trial                                       Hold cells  Cells      Hold FF      Hold FF
                                                                   func (ps)    shift (ps)
==========================================  ==========  =========  ===========  ===========
third route rebuilt (4 threads)             4.6%        21,547     +3.9         -3.4
mean reference, balance on the mean         9.8%        25,174     -0.8         -4.9
head and tail reference, grid at 2.7 um     8.2%        24,174     -2.2         -13.1
  (6 threads)
head and tail reference, grid halo 0 only   7.9%        23,907     -1.7         -12.5
  (4 threads)
head and tail reference, final grid,        8.7%        24,427     +4.8         -4.9
  port-slack step
mean reference, padded inputs, final grid,  9.2%        24,998     +5.1         +10.4
  port-slack step
this run: the same, hold repair on misses   5.3%        22,283     +3.3         +3.3
==========================================  ==========  =========  ===========  ===========

With the chain head and tail registers as reference, any change of the grid
moved the partitions against them by some picoseconds and the data-array
inputs of one partition missed hold at FF in shift mode by 12 to 13 ps, which
no cell of the top can pad; the router then padded other ends to no effect.

Sign-off
--------

The whole sign-off run of this layout is recorded in `signoff_top_3
<signoff_top_3.rst>`_.
