Top level, third route to GDS
=============================

This run takes ``wmb_top`` from the floorplan to GDS with the fixes for what
the whole sign-off run of `top_route_2 <top_route_2.rst>`_ found
(`signoff_top_1 <signoff_top_1.rst>`_), on the same netlist, strip and
partition views. It ran in ``build/wmb_top4/pnr`` (8 threads) and was moved
to ``build/wmb_top/pnr``; ``make gds-top`` on the moved folder redid only the
GDS, and the final figures below were the same before and after the move.

What changed, and why
---------------------

- **Ports that met logic.** Sign-off's electrical check found eight ports
  besides the data-array ports with no buffer: ``clk``, which drove the
  shift-clock divider's registers directly; the four ``scan_clk_out``
  ports, driven by their AND gates; and ``noc_req_ready``, ``noc_rsp_ready``
  and ``ring_out_valid``, whose buffers the router's logic rebuilding had
  absorbed. The clock stage now puts a buffer between the clock port and the
  divider and one after each forwarded clock's AND gate, and the top's
  floorplan hook keeps every port buffer.
- **Slow delay cells on long wires.** Four pins were 36 to 41 ps over the
  cells' 320 ps slew limit in sign-off, all on one net: setup repair had used
  an ``HB1xp67`` delay cell as a buffer on 103 um of wire, which the
  router's timer read at 55 ps. The ECO stage now swaps every delay cell
  that is not a hold cell and drives more than 40 um of wire for a buffer of
  its threshold voltage (three here), and runs slew repair with a 15% margin.
- **M8 power pairs every 10 um.** The top's shift-mode drop was 1.41% at
  90 mW with M8 pairs only under the bump rows (``build/signoff/wmb_top-shift``
  of that layout), and the partitions' functional power is 2.6 times their
  shift power, so the functional drop was expected to miss the top's 1.6%.
  M8 carries no signal; its pairs now repeat every 10 um, one still under
  each bump row. M9 stays under the bump columns.

Stages
------

=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
Stage                  Cells     Cell um2  Setup SS    Hold SS     Hold FF     Hold FF     Overflow  DRC  Hold area
                                           func        func        func        shift
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========
placement              18,323    3,306.9   +80.6       not timed   not timed   not timed   0         n/a  0
balanced, repaired     20,855    3,619.1   +2.5        +32.8       +4.5        -1.9        n/a       n/a  3.6%
global route           n/a       n/a       -6.6        +13.9       -2.8        -7.6        15        n/a  n/a
detailed route         n/a       n/a       -11.2       +21.2       -5.3        -3.4        n/a       0    n/a
extracted, repaired    n/a       n/a       +10.1       +35.0       +3.9        -3.4        n/a       0    n/a
ECO                    21,547    3,744.5   +10.1       +35.0       +3.9        -3.4        n/a       0    4.6%
final, filled          21,547    3,744.5   +10.1       +35.0       +3.9        -3.4        n/a       0    4.6%
=====================  ========  ========  ==========  ==========  ==========  ==========  ========  ===  =========

Slack is the router's, in picoseconds. The detailed-route row is the
extracted timing before the repair stage's own repair. The 32 ends that miss
hold at FF in shift mode by up to 3.4 ps are data-array ports into the
partitions, as in the earlier runs; sign-off's timer gives them the credit of
the clock path that they share with the capturing register.

A weakness of the ECO stage: its hold repair, without margin, inserted 310
hold cells for those 32 ends, which no cell of the top can pad, and left the
worst slack and the total where they were. The hold-buffer share rose from
4.15% (2,034 cells, 154.5 um2, on the repaired routes) to 4.64% (2,344
cells, 173.9 um2), still under the 8% limit (``make targets-cells-top`` on
each database).

Sign-off
--------

The whole sign-off run of this layout is recorded in `signoff_top_2
<signoff_top_2.rst>`_.
