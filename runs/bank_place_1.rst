Bank partition, first placement
===============================

The first placement of ``wmb_bank`` sets the partition's outline. The netlist
is the synthesis at ``ENTRIES`` = 64 (33,763 cells, 9,904 flops, five SRAMs),
with the functional constraints. Both runs are at the slow corner with scan
flops, clock gates, 5% OCV and the setup uncertainty in, on estimated wires and
ideal clocks.

Outline
-------

The floorplan stage measures the netlist's cell area with every plain flop
counted as ``SDFHx1_ASAP7_75t_R`` and sizes the core as

    core area = (netlist cell area x growth + SRAM area + tap area) / 0.50

with the height the square root of half that area, rounded to two rows
(0.54 um), and the width the rest, rounded to the site (0.054 um). The die
adds 1.08 um on every side for the pins and the supply pins.

The first run took a growth of 1.00. Placement and repair then added 3%:

    netlist cell area with scan flops    6,145.0 um2
    placed cell area, taps left out      6,326.2 um2   (ratio 1.029)
    taps and end caps                       71.2 um2
    SRAMs                                1,170.4 um2

so the growth is set to 1.03, and the second run lands on 49.9%. At 64
entries that is a core of 174.420 x 86.940 um and a die of 176.580 x
89.100 um, against the plan's 150 x 75 um estimate for 25,000 cells. The
outline follows the netlist, so a smaller ``ENTRIES`` gives a smaller
partition without a change to the settings.

========================  ==================  ==================
Figure                    bank-place-1        bank-place-2
========================  ==================  ==================
growth                    1.00                1.03
die (um)                  174.528 x 88.020    176.580 x 89.100
utilization               51.1%               49.9%
WNS, TNS (ps)             +62.4, 0            +77.7, 0
SLVT share                4.5%                4.9%
keep-out tracks on M6     465 of 1,375        480 of 1,392
scan enable tree          573 buffers         631 buffers, 11 levels
========================  ==================  ==================

The second run also puts each core chain's ports under its strip of the core
and keeps the clock gates from the repairs. The five SRAMs stand in one row
across the middle, pins west, each with a 24.1 um channel on its pin side.
The keep-out bands hold 34.5% of the M6 tracks in 16 bands between the strap
pairs.

Timing
------

Both runs meet the clock at placement. Reruns of the second outline with
small changes to the flow gave +5.5, +91.2 and +77.7 ps, so about 80 ps of
the figure is placement noise at this size. The worst path of each group in
the second run:

==================  ========  =====  =========================================  ================================
Group               Slack ps  Cells  Start                                      End
==================  ========  =====  =========================================  ================================
CAM write-back      +77.7     14     ``u_status.age_limit[2]``                  ``u_cam.writeback_candidate[2]``
fold loop           +78.0     10     ``u_fold.select_memory[6]``                ``u_fold.fold_check[26]``
CAM free entry      +80.6     13     ``u_cam.free_index[2]``                    ``u_cam.free_index[2]``
request input       +87.7     5      ``req_valid`` (port, 550 ps budget)        ``u_request_fifo.waiting_count[0]``
syndrome            +89.6     13     ``u_control.b2_slot_id[0]``                ``u_syndrome.syndrome[11]``
SRAM read index     +95.4     14     ``u_request_fifo.issue_select[3]``         ``u_merge_buffer.read_index[1]``
SRAM write          +381.4    3      ``u_fold.fold_check[3]``                   SRAM ``wdata_in[3]``
==================  ========  =====  =========================================  ================================

In the +5.5 ps rerun the worst path was ``req_valid`` into the request FIFO's
counters, through 7 cells. That port reaches logic before any register,
although the plan puts a register at every port, and with the top's 550 ps
budget it is the first path to fail when the partition grows.

What failed or went unchecked
-----------------------------

The chains fail their limit: the 9,900 scan flops give 13 core chains of 752
or 753 flops and a ring chain of 122, against 650. The flow's check reports
each. An entry costs about 44 flops, so even 40 entries leave about 8,850
flops and core chains of about 670. At 40 entries the partition needs 14 core
chains (15 in all, about 623 flops each, and a wider ``scan_in``), or fewer
flops outside the CAM.

Hold, the clock tree and routing were not run. The SRAMs have a typical view
only, so every figure that passes through them is an estimate.
