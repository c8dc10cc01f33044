Both levels on the 50% outline
==============================

The release 1.3 layout missed two targets of the specification: the
partition's utilization (54.64% at placement, in the outline of the RTL
freeze) and the top's hold-buffer area (8.742%). These runs lay out both
levels again on the RTL of release 1.3, with the partition sized for 50%
under the partition's raised die-area limit (15,700 um2), the chains of both
levels stitched by clock gate, and the top widened to the new partition.
Router figures come from its own timer with both corners of each mode loaded
(``final.log``, ``eco.log``, ``clock_repair.log``); sign-off figures from
``signoff run``. Run folders lie under ``build/``. The working tree's
commits are named at each step.

Partition
---------

Without the frozen core the floorplan sizes the partition from its netlist
(``d661a28``): core 172.800 x 86.400 um (320 rows), die 174.960 x 88.560 um
(15,494.5 um2). Detailed placement holds 7,469.4 um2 of cells, taps and
SRAMs, 50.03% of the core (``make targets-area-bank``: pass, within 0.326
points). Stitched by clock gate, its 17 chains keep their lengths (631, 632
and 122 flops).

The first whole sign-off of this partition (``signoff run
signoff/wmb_bank.toml -j 6 --record``) failed on ``ir`` alone::

    FAIL  ir           1 of 2 items passed, 908 s
            fail drop/VDD: 0.98 % (at most 0.8), 6.86 mV at clkbuf_memory_3 (133.164, 60.21)

The SRAM row's halo ends 0.03 um inside the row at y = 60.21 um, so that row
is cut at each SRAM, and the piece east of the third SRAM starts at
x = 131.76 um with its first rail via at 136.572 um. The clock tree stage
had put the SRAM's clock buffer copy (a ``BUFx8`` driving 24.8 um of wire)
beside its leaf buffer, and legalization moved it one row down, to the open
end of that piece. The voltage table rises linearly from the buffer to the
via: the whole drop was that 3.4 um of rail. The clock tree stage now keeps
each SRAM clock buffer on a row that spans the core
(``memory_buffer_full_rows``); four of the five moved, one of them twice.
The rebuilt partition then read::

    PASS  ir           2 of 2 items passed, 482 s      (--only power,ir)
    drop/VDD 0.61943 % (at most 0.8), 4.34 mV
    drop/VSS 0.59757 % (at most 0.8), 4.18 mV

and its whole run with ``--record`` gave SIGNOFF PASS with 28 checks:
setup +26.9 ps at SS, hold +10.8 ps at FF, 49.86 mW, wire 273,756 um. The
router's final report has 39,046 cells, 6,673.4 um2, 53.0% final
utilization; ``make targets-cells-bank`` gives 4,139 hold cells, 4.889% of
cell area.

Top, clock stage
----------------

The first top of this outline was built with a clock-stage step that moved
each port register whose clock edge lay over 20 ps from the mean of the
port registers up its branch or behind delay cells. It did not work, and it
is not in the flow:

- Taken over both ``clk`` and ``ring_clk`` registers, whose trees differ by
  250 ps, it found 342 late and 68 early in its first round and spread them
  to 908 ps in twelve.
- Taken for each clock, its first round read 45.2 ps, 333 late and 174
  early, and moving hundreds of clock pins at once onto upper tree nets
  loaded those nets until the spread reached 837 ps.

A probe of the arrivals after each step of the clock stage (sessions on
``7_cts.odb`` with the stage's own script, not in the tree) showed where the
spread came from. After the tree the 773 ``clk`` port registers lay within
-11.0 and +13.5 ps of their mean at SS, and every step left them so up to
the one that clocks each queue SRAM ahead of its writers, by moving the
input of its clock buffer up the tree. That step moved the buffers 6 to 10
levels up while they stayed beside the SRAMs, so each hung a long wire on a
trunk net, and afterwards the registers lay within -45.2 and +33.0 ps of the
mean, with ``u_ingress`` 25.1 ps late and ``u_test`` 25.8 ps early on
average. The buffer now moves beside the tree buffer that it joins, so that
the wire to the SRAM hangs on its own output (``d661a28``). On the same
placement the clock stage then reported::

    FIGURE port_register_spread clk SS -14.9 to +14.2 ps about the mean of 568.4 ps, 773 registers
    FIGURE port_register_spread clk FF -11.3 to +17.6 ps about the mean of 350.4 ps, 773 registers

Top, first layout
-----------------

This top (``d661a28``, die 731.376 x 140.400 um, channels 10.512 um)
reported setup +9.1 ps at SS and hold +10.1 ps at FF in the router, global
route overflow 10 left for detailed routing, and 0 violations. Its hold cells
came to 4.878% of cell area (``make targets-cells-top``). Its whole sign-off
run with ``--record`` was open on the two ``tool:`` rows alone (27 passed):
setup +7.6 ps at SS, hold +7.7 ps at FF, port skew 34.3 ps (``clk``, SS,
limit 41.7, 0 of 770 port registers over), 257.65 mW, VDD drop 1.513%.

Two of the project's own scripts failed on it:

- ``make targets-flat-timing``: setup -19.7 ps at SS in both modes, at
  ``u_bank3/u_core_reset_sync.rst_n_sync`` (RESETN), the reset's path from
  ``rst_n`` through nine repeaters across the die to the last partition:
  863.3 ps against 833 ps and 10.6 ps of recovery. Sign-off's timing passed,
  because the partition's model gives ``rst_n`` a setup against its clock
  pin from which its own clock insertion is taken off, and the top's bound
  ignores clock latency. The top's constraints now bound the top's part to
  each partition's reset pins to 530 ps, 833 ps less the partition's
  insertion of up to 303 ps at SS (``1acd659``).
- ``make targets-port-buffers``: ``scan_out[79]`` had a repeater shared with
  an inverter of the logic (its chain's last flop is read by the logic), and
  the ECO, which counted inverters as repeaters, had given it no buffer of
  its own. The ECO now gives one to every output port whose net has a load
  besides the port (``1acd659``).

Top, rebuilt
------------

With the reset bound the top was laid out again from synthesis. Its router
read setup -0.7 ps at SS on two NoC request inputs into ``u_ingress``, each
behind six hold cells with 27 ps of hold to spare at FF in shift mode, which
setup repair keeps. The ECO now steps the delay cells on such ends to the
next faster cell where hold keeps its margin, and runs up to five rounds
while an end is under 3 ps. The final report reads setup +1.9 ps at SS, hold
+4.2 ps at FF, global route overflow 2, 0 violations, 33,190 cells and
5.5% hold cells (``1acd659``). The reset's path to ``u_bank3/rst_n`` meets
its 530 ps bound with +35.1 ps in the router's timer.

Its whole sign-off run with ``--record`` (``signoff run signoff/wmb_top.toml
-j 6 --record``, ``b9775b0``) was open on the two ``tool:`` rows alone, 27
passed: setup +0.6 ps at SS (``noc_req_data[6]`` into ``u_ingress``), hold
+8.0 ps at FF (``scan_in[80]`` into a response slot's SI), port skew 30.3 ps
(``clk``, SS, 0 of 771 port registers over 41.7 ps), 258.17 mW, VDD drop
1.499% at ``u_queue.u_sector``, VSS drop 1.512%. ``make targets-cells-top``
gives 4,641 hold cells, 5.526% of cell area; ``make targets-port-buffers``
passes on 3,252 switching ports.

``make targets-flat-timing`` passes setup in all four sessions (+5.9 ps at
SS in the functional mode) and the reset paths (+493.1 ps at FF in shift
mode at ``u_bank3``'s synchronizer), but fails hold at FF in the functional
mode::

    FAIL flat hold func FF WNS -0.9 ps, TNS -1.5 ps, worst end u_east_merge.u_odd_buffer.gen_slot[5].slot[44]$_DFF_P_/SI
      hold -0.6 ps u_east_merge.u_odd_buffer.offer_select[30]$_SDFF_PP0_/SI

Both ends are scan inputs of the top's response slots; sign-off's top alone
reads the first at +8.0 ps. The ECO pads hold to 10 ps in the router's
timer, whose final report read +4.2 ps at FF, so these ends were left with
less than the margin. Not mended in this layout.
