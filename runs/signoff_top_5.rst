Top level, first sign-off of the 51.84 um top
=============================================

The release 1.2 top of commit ``bc8a2fa`` (``runs/top_place_4.rst``, trial
T18) was signed off for the first time in the clean-checkout ``make
signoff`` of that commit. Its flow had ended with setup +4.1 ps at SS and
hold +2.2 ps at FF in the router's own timer. The sign-off command found
both thinner:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 1564 s
         fail setup/func/SS: -0.003009 ns (at least 0), noc_rsp_ready to u_response_arbiter.u_output_gate.u_icg/ENA; 2 of 15930 endpoints miss, by 0.003518 ns in all
         fail hold/func/FF: -0.000797 ns (at least 0), scan_in[73] to u_east_merge.u_even_buffer.gen_slot[2].slot[192]$_DFF_P_/SI; 2 of 15922 endpoints miss, by 0.000811 ns in all
         fail hold/shift/FF: -0.001643 ns (at least 0), da0_rsp_data[117] to u_bank0/da_rsp_data[117]; 20 of 15912 endpoints miss, by 0.009873 ns in all
   SIGNOFF FAIL wmb_top (not signed off): 26 passed; failed: slack, record; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed but ``record``, whose figures were still release
1.1's (die and core area, wire length). The two open items are the two
``tool:`` rows, which printed the lines of release 1.1 on the same 2,440
data-array ports. That run was stopped after the top's sign-off; its
partition run gave SIGNOFF PASS with 29 checks.

Causes
------

Each miss was timed again in sessions of the router with one corner loaded,
with the router's and with sign-off's parasitics, and in an OpenROAD session
on sign-off's database and parasitics, which is the timer that sign-off
runs. These sessions were scratch work outside the repository.

1. **The port budgets' reference.** Every port budget counts from the mean
   clock arrival at the registers, which the constraints take as a
   reference pin (``at_mean_arrival``). With both corners of a mode loaded,
   the router takes one pin for all corners, the one nearest the mean at
   the worst of them; sign-off, one corner at a time, takes the pin nearest
   that corner's mean. On the ``noc_rsp_ready`` path the router's
   reference arrived at 591.7 ps at SS, sign-off's at 598.1 ps. The same
   path gave +4.1 ps in the router with both corners, +0.6 ps with SS alone,
   -2.3 ps with SS alone on sign-off's parasitics, and -3.0 ps in sign-off:
   3.5 ps from the reference, 2.9 ps from the extraction. The path is the
   port buffer and one gate into a clock gate's enable, which sees the clock
   about 240 ps before the mean; the ECO had given the port buffer the next
   faster threshold voltage (``BUFx4_ASAP7_75t_L``) and stopped, since the
   router read no miss.
2. **Output hold at the data-array ports.** For an output's hold check the
   router takes the reference pin at its late arrival, and sign-off at its
   early one. At FF in the functional mode the reference of ``clk``
   arrived at 322.4 ps early and 365.9 ps late, so the router read the hold
   of ``da0_req_data[259]`` at +20.1 ps and sign-off at +60.3 ps; the input
   side agreed (+11.6 and +11.3 ps). The balance of each partition's clock
   pin (``flow/array_hold.tcl``) had maximized the worst of inputs and
   outputs as the router reads them, and at the ECO it moved ``u_bank0``'s
   pin one delay cell later to lift an output read at +0.3 ps, which left
   its inputs at +2.1 ps in the router and -1.6 ps in sign-off at FF in
   shift mode. The OpenROAD session read the outputs of every partition
   43 to 70 ps clear of hold at FF in both modes.
3. **Hold elsewhere.** The scan input and the strip's register pair that
   missed hold at FF had +3.6 ps or more in the router: the same reference
   on the scan input, and the extraction on the register pair.

Changes
-------

- ``flow/array_hold.tcl``: the balance counts an output's hold from the
  midpoint between the reference pin's early and late arrival, where the
  budget counts from, by adding half their spread to the router's slack
  (21.5 ps for ``clk`` at FF, 26.8 ps for ``shift_clk0`` at FF; each
  reference's arrivals are printed in the stage's log). The inputs are
  counted as both timers count them. The balance now moves the partitions'
  pins earlier, toward their inputs' hold.
- ``flow/eco.tcl``: a port buffer on a path short of the ECO's setup margin
  (10 ps) takes the fastest of ``BUFx2``, ``BUFx3`` and ``BUFx4`` in SLVT
  on its path, in place of the next threshold voltage; the detailed
  placement that follows makes room. The ECO's rounds count the misses
  other than those at the data-array ports, which no cell can pad, so that
  the outputs that the router reads short after the balance do not keep
  it going.
- ``flow/settings/wmb_top.tcl``: the ECO pads hold to the clock stage's
  margin of 6 ps (``eco_hold_margin``), only at the ends under it (81 ends,
  14 functional and 67 in shift, before the change).

Result
------

The top was rebuilt from its floorplan with these changes (commit
``63bd57e``; the partition and everything before the clock stage are
unchanged). The balance moved every partition's pin earlier than before, by
one delay cell or a faster last cell, and read the worst data-array hold, the
outputs counted from the midpoint, at +20.6, +26.9, +22.9 and +23.0 ps for
``u_bank0`` to ``u_bank3``. The ECO gave ``port_buffer_noc_rsp_ready`` a
``BUFx3_ASAP7_75t_SL`` and ended after one round with no violation in
detailed routing. The global route after the clock tree left 13 tracks of
overflow (12 before), which detailed routing cleared. In the router's timer the final top has setup +10.9 ps at
SS and hold +2.0 ps at FF in shift mode; its functional hold at FF reads
-1.1 ps, on five outputs of ``da0_req_data``, which the router counts from
the reference's late arrival and which hold +20.6 ps from the midpoint. It
has 23,213 cells (22,534 before), 3,844.0 um2 of cell area, 2,760 hold
buffers (4.985% of the cell area, 4.1% before) and 5.96% SLVT.

The sign-off command's slack check on that layout
(``signoff run signoff/wmb_top.toml --only placement,routing,power,slack
--record``) passed all 42 items. The worst slack of each mode and corner, in
ps:

======  =====  ======  ======  ======
Mode    Check  SS      TT      FF
======  =====  ======  ======  ======
func    setup  +9.2    +101.7  +151.2
func    hold   +25.8   +12.5   +0.7
shift   setup  +194.8  +413.9  +523.0
shift   hold   +29.8   +12.6   +0.8
======  =====  ======  ======  ======

The worst hold at FF is now on paths between registers: ``u_bank3`` into
``u_east_merge.u_odd_buffer.landing[149]`` (+0.7 ps, functional) and
``u_response_arbiter.spare[90]`` to ``noc_rsp_data[81]`` (+0.8 ps, both
modes). These had at least 6 ps in the router, which pads to that margin;
sign-off's extraction reads them some 5 ps tighter. The margins are thin;
they are the sign-off command's figures on this layout, and the layout
rebuilds byte for byte.

In an OpenROAD session on sign-off's database and parasitics (not a
sign-off check), the data-array inputs hold +23.4 to +40.4 ps at FF over
both modes and the four partitions, and the outputs +37.1 to +53.2 ps, so
the two sides lie within 30 ps of each other in the timer that sign-off
uses.

The clean-checkout ``make signoff`` of this layout is
`release_1_2 <release_1_2.rst>`_.
