Top level, fourth route to GDS
==============================

This run takes ``wmb_top`` from the floorplan to GDS with the fixes for the
two checks that the whole sign-off run of `top_route_3 <top_route_3.rst>`_
left failed or open (`signoff_top_2 <signoff_top_2.rst>`_): the functional
IR drop at the queue SRAM row, and the data-array port budgets that did not
count from the mean clock arrival. Its final layout ran in
``build/wmb_top/pnr`` at 8 threads on commit ``cc89a16``, on a partition
rebuilt with the data-array input delay described below
(`bank_route_2 <bank_route_2.rst>`_). The trials that decided each change ran
in scratch folders or earlier in the same folder, and are summarized after the
stages.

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
  apart some SRAMs had no M7 over them. On a routed layout, with the core grid
  up to the SRAMs' edges and M5 pairs every 2.7 um: 2.60%/2.63%; with the
  SRAMs' own M5 straps 0.216 um wide as well: 2.07%/2.06%; with M7 pairs every
  5.4 um as well: 1.46%/1.56%. Sign-off's power and IR run of the layout
  with these three (``build/lead/so-top-ir``) read 1.69% on VDD, over the
  1.6%, at ``clkbuf_memory_1`` (294.9, 19.2 um): three clock buffers at a row
  end beside ``u_queue.u_data0``, 2 um from the last M5 pair. M5 pairs now
  repeat every 1.35 um in the strip and every 1.08 um over the SRAMs; the
  router's analysis of the final layout reads 1.23%/1.19%, of which 1.02% and
  1.08% at cells, the rest at the SRAMs' own nodes. A trial of the 1.35 um
  pitch routed with 12 tracks of overflow before detailed routing and no
  violation after it.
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
  data-array ports over both modes and both corners. It runs in the clock
  stage on placement wires, and again in the ECO on the extracted routes,
  because routing the top's tree moved the mean clock arrival against
  ``u_bank0``'s pin: its outputs missed hold by 12.1 ps at FF after the route
  repair.

  =========  ================  ================  ==========================
  Partition  Clock stage (ps)  ECO (ps)          Moves (clock stage; ECO)
  =========  ================  ================  ==========================
  u_bank0    -6.0 to +3.8      -12.1 to +7.1     one cell, last in LVT;
                                                 two more, last in RVT
  u_bank1    -2.4 to +15.2     +10.3, kept       two cells, last in LVT
  u_bank2    -1.8 to +14.8     +9.4, kept        two cells
  u_bank3    -8.0 to +15.0     +6.6, kept        three cells
  =========  ================  ================  ==========================

  In the ECO the new cells are timed without wire values until the routes
  are extracted again, and trying a cell and taking it out again left
  ``u_bank3`` 0.9 ps below where it started (5.7 ps).
- **Port buffers.** Repair had rebuilt the buffers of 12 ports into the logic
  behind them (``noc_req_ready``, ``noc_rsp_ready``, ``ring_in_valid``,
  ``ring_in_data[7:0]``, ``scan_out[68]``), and sign-off's trial
  (``build/lead/so-top-pes``) counted such ports beside the 2,440 abutted
  ones. The ECO now gives each port that meets logic a ``BUFx4`` of its own
  at the port, kept from repair, ahead of its repairs.
- **A second ECO round.** The buffer on ``noc_rsp_ready`` took 45 ps from its
  functional setup path, whose repair then swapped two hold cells for
  buffers, and one shift-mode hold end read -2.2 ps on the extracted routes.
  The ECO now repairs, routes and extracts again while ends miss; the second
  round closed it.
- **Hold repair after routing.** In a trial of all the above, the router
  padded every end that met hold narrowly, for coupling and variation that
  sign-off does not model: 1,434 cells in the route repair and 1,286 in the
  ECO, and the hold cells reached 9.2%. The top's hooks now keep that repair
  to the ends that miss its margin (15 cells in the route repair here).

Stages
------

=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
Stage                  Cells     Cell um2  Setup SS    Hold SS     Hold FF     Hold FF     Overflow  DRC  Hold area
                                           func        func        func        shift
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
placement              18,608    3,368.4   +103.9      not timed   not timed   not timed   0         n/a  0
balanced, repaired     22,098    3,652.0   +24.4       +8.5        -3.1        +6.0        n/a       n/a  5.1%
global route           n/a       n/a       +10.2       -34.3       -39.5       -22.3       6         n/a  n/a
extracted, repaired    n/a       n/a       +27.9       +2.7        -12.1       -8.1        n/a       0    n/a
ECO, two rounds        22,384    3,759.8   +3.8        +30.9       +1.7        +1.7        n/a       0    5.3%
final, filled          22,384    3,759.8   +3.8        +30.9       +1.7        +1.7        n/a       0    5.3%
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========

Slack is the router's, in picoseconds. The extracted row's hold misses are
the data-array ports of ``u_bank0``, which the ECO's clock step mended.
Utilization 58.9%, SLVT 5.5% of the instances. A last ``make gds-top`` on the
committed files of ``cc89a16`` found every stage up to date.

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
the same, hold repair on misses (commit      5.3%        22,283     +3.3         +3.3
  8cc7e07; sign-off IR 1.69%)
M5 every 1.35 um (4 threads)                5.0%        22,499     -2.4         +4.6
this run: M5 every 1.35 um, SRAM straps     5.3%        22,384     +1.7         +1.7
  every 1.08 um, ECO clock step, port
  buffers, two ECO rounds
==========================================  ==========  =========  ===========  ===========

With the chain head and tail registers as reference, any change of the grid
moved the partitions against them by some picoseconds and the data-array
inputs of one partition missed hold at FF in shift mode by 12 to 13 ps, which
no cell of the top can pad; the router then padded other ends to no effect.

Sign-off
--------

The whole sign-off run of this layout is recorded in `signoff_top_3
<signoff_top_3.rst>`_.
