Scan chains and shift mode
==========================

``wmb_top`` has 87 scan chains, one for each bit of ``scan_in`` and
``scan_out``. Every register is a scan flop (``SDFHx1_ASAP7_75t_R``) except
those listed under *Registers left out of scan*. The four partitions
``u_bank0`` to ``u_bank3`` have 17 chains each, and the top's own logic has
19. In shift mode ``clk`` runs at 1.0 GHz, and the top divides it into four
250 MHz shift clocks a quarter period apart, one for each partition, to spread
the shift current (the Cunner-WMB block implementation specification, section
*Floorplan and test*). Each shift clock leaves the block on
``scan_clk_out[i]``, and you time every scan bit against the forwarded clock
of its chain.

The figures in this document come from the RTL (``rtl/wmb_top_test.sv``,
``rtl/wmb_top_scan_link.sv``), the top's shift-mode constraints
(``constraints/wmb_top.shift.sdc``), the chain descriptions that the layout
writes beside each level's database (``build/<level>/pnr/scan_chains.txt``)
and the top's scan shift bench (``tb/scan/scan_top_tb.sv``). The same data in
machine-readable form, chain by chain, is in ``doc/scan_description.txt``
(see *Description file*).

Chains
------

Top chain ``17*i + j`` is chain ``j`` of ``u_bank<i>`` (bits 0 to 67). It
starts at a head register and ends at a tail register in the top
(``u_test.u_bank<i>_scan_link``), which run on the partition's clock pin of
that chain, so at the top's ports it is two flops longer than inside the
partition. Chains 0 to 15 of a partition hold the flops of its ``clk``
domain, and chain 16 those of its ``ring_clk`` domain. The top's own chains
are bits 68 to 85 (``clk`` domain) and 86 (``ring_clk`` domain). In shift
mode both clock pins of partition ``i`` carry ``shift_clk<i>``, and the
top's own flops shift on ``shift_clk0``, so each chain runs on exactly one
phase.

=========================  ====================================  ============  ===================  ======
Top bits (i = 0 to 3)      Chain                                 Domain        Forwarded clock      Lockup
=========================  ====================================  ============  ===================  ======
``17i`` to ``17i+15``      ``u_bank<i>`` core chains 0 to 15,    ``clk``       ``scan_clk_out[i]``  none
                           with head and tail
``17i+16``                 ``u_bank<i>`` ring chain 16, with     ``ring_clk``  ``scan_clk_out[i]``  none
                           head and tail
68 to 85                   top core chains 0 to 17               ``clk``       ``scan_clk_out[0]``  none
86                         top ring chain                        ``ring_clk``  ``scan_clk_out[0]``  none
=========================  ====================================  ============  ===================  ======

The length of a chain is the number of flops between ``scan_in`` and
``scan_out``. The layout stitches every chain to at most 650 flops, so a
partition chain is at most 652 long at the top's ports, and the longest chain
sets a full load or unload at up to 652 shift cycles (2.608 us at 4 ns). The
partition chains take 136 head and tail registers in all.

The release 1.5 layout (``runs/release_1_5.rst``), whose chains are those of
release 1.4, stitches the chains below,
as each level's ``scan_chains.txt`` gives them. The length is counted at the
top's ports, with the length inside the partition in parentheses.

==========================================================  =========  ========
Chains                                                      Length     Polarity
==========================================================  =========  ========
``u_bank<i>`` core chains 0, 2, 4, 6, 9, 11 and 13          633 (631)  inverted
``u_bank<i>`` core chains 1, 3, 5, 7, 8, 10, 12, 14 and 15  634 (632)  true
``u_bank<i>`` ring chain 16                                 124 (122)  true
top core chain 0 (bit 68)                                   604        true
top core chains 1 to 17 (bits 69 to 85)                     605        inverted
top ring chain (bit 86)                                     80         true
==========================================================  =========  ========

The longest chains are the partitions' chains of 634, so a full load or
unload takes 634 shift cycles (2.536 us). A partition has 10,233 flops:
10,105 in its core chains, 122 in its ring chain and six in its reset
synchronizers. The top's own logic has 11,115: 10,889 in its core chains,
80 in its ring chain and the 146 registers left out of scan listed below.
The block has 52,047 flops, of which 51,877 are scan flops.

The scan flop has only an inverted output, so every flop inverts the data it
passes on. Polarity gives ``scan_out`` against the bit shifted in: a chain of
odd length inverts. The head and tail registers are plain flops that store the
bit as it reaches them, so a partition chain at the top has the polarity of
its partition chain alone.

No chain crosses a phase or a clock tree, so there is no lockup latch.
The description script checks that neither final netlist holds a ``DLL`` cell.

Registers left out of scan
--------------------------

========================  =====  ==================================================================
Registers                 Count  Reason
========================  =====  ==================================================================
reset synchronizers       32     Two-flop ``wmb_reset_sync`` with an asynchronous clear, which the
                                 scan flop lacks. Each partition has three (``u_core_reset_sync``,
                                 ``u_port_reset_sync``, ``u_ring_reset_sync``), and the top four
                                 (the same three and ``u_ring.u_core_state_sync``). Hold ``rst_n``
                                 and ``ring_rst_n`` high during shift.
shift clock divider       2      ``u_test.divider_q0`` and ``divider_q1`` make the shift clocks, so
                                 in a chain they would shift the clocks that move the chain.
chain head and tail       136    ``u_test.u_bank<i>_scan_link.head_core[j]``, ``tail_core[j]``,
registers                        ``head_ring`` and ``tail_ring``. They are in the shift path, at
                                 the first and last position of each partition chain, but are
                                 plain flops without a ``scan_en`` select.
========================  =====  ==================================================================

Applying shift mode
-------------------

During shift, hold the inputs as the bench does. The outputs are not held:

==================================  ==================================================
Port                                In shift mode
==================================  ==================================================
``clk``                             1.0 GHz (1000 ps in the shift constraints)
``rst_n``, ``ring_rst_n``           1, released before shift mode is entered
``ring_clk``                        not used (the bench holds it at 0)
NoC and data-array inputs           held still (the bench holds them at 0)
``scan_mode``, ``scan_en``          1
functional outputs                  follow the chain contents and toggle
==================================  ==================================================

Every register behind a functional output is in a chain, and only the SRAM
enables see ``scan_mode``, so ``da<k>_req_valid``, ``da<k>_req_write`` with
its address and data, ``da<k>_rsp_credit``, ``noc_req_ready``,
``noc_rsp_valid`` with its tag, data and status, and ``ring_out_valid`` with
its data all move with the shifted bits. Keep the data array and the NoC
router from acting on them while the block shifts, and reset them with the
block afterwards.

Shift clocks
~~~~~~~~~~~~

A two-flop Johnson counter in ``u_test`` divides ``clk`` by four. It is
cleared while ``scan_mode`` is 0 and then runs as ``q0 <= ~q1``,
``q1 <= q0``. The phases are ``shift_clk0 = q0``, ``shift_clk1 = q1``,
``shift_clk2 = ~q0`` and ``shift_clk3 = ~q1``. Each forwarded clock is the
phase ANDed with ``scan_mode``, so ``scan_clk_out`` is 0 in functional mode.
Counting the rising edges of ``clk`` from the first one at which the counter
sees ``scan_mode`` at 1:

===================  ====  ====  =================================================
``clk`` edge         q0    q1    ``scan_clk_out``
===================  ====  ====  =================================================
``scan_mode`` rises  0     0     bits 2 and 3 rise with ``scan_mode`` (not a
                                 shift edge)
1                    1     0     bit 0 rises, bit 2 falls
2                    1     1     bit 1 rises, bit 3 falls
3                    0     1     bit 2 rises, bit 0 falls
4                    0     0     bit 3 rises, bit 1 falls
5                    1     0     bit 0 rises, bit 2 falls
===================  ====  ====  =================================================

Each shift clock therefore has a period of 4 ns, is high for 2 ns, and rises
``i`` ns after ``shift_clk0``, as the generated clocks in the constraints
give them (``clk`` edges 1, 5, 9 for ``shift_clk0`` to 7, 11, 15 for
``shift_clk3``). The first regular shift edge of phase ``i`` is ``clk`` edge
``1 + i``. The top balances the phase nets so that each partition's registers
see their edge within 150 ps of their slot (``make targets-slot`` measured
114.6 ps at SS and 86.1 ps at FF, as the README gives).

The rise of ``scan_clk_out[2]`` and ``scan_clk_out[3]`` when ``scan_mode``
rises is not a shift edge and must not be counted. If ``clk`` is low at that
moment, the clock pins of ``u_bank2`` and ``u_bank3`` rise with it as well,
which can move their chains by one bit. This does no harm, because the chains
hold nothing of value until you have shifted in a full load.

Entering shift mode
~~~~~~~~~~~~~~~~~~~

1. Release ``rst_n`` and ``ring_rst_n`` and keep them high.
2. Raise ``scan_mode``, and ``scan_en`` with it or after it. Never raise
   ``scan_en`` first while ``clk`` runs, because every core chain would then
   shift on the same ``clk`` edge, the current peak that the four phases
   avoid.
3. Find edge 1 from the first rise of ``scan_clk_out[0]``, and count shift
   edges of each phase from there.
4. Shift at least as many cycles as the chain's length before you rely on
   its contents.

Neither ``scan_mode`` nor ``scan_en`` is timed as a changing signal, because
both are held by case analysis in each mode (``doc/constraints.rst``). Raise
``scan_mode`` well clear of a rising edge of ``clk``, or rely on
``scan_clk_out[0]`` alone, because edge 1 can otherwise come one ``clk``
cycle later. The bench raises both inputs together 0.25 ns after a rising edge of
``clk``. It saw ``scan_clk_out[0]`` rise 0.75 ns later, at the next rising
edge of ``clk``, and then let five rising edges of ``scan_clk_out[0]`` pass
before it drove its first data.

Shifting
~~~~~~~~

The scan bits of partition ``i`` are timed against ``scan_clk_out[i]``, and
the top's own bits 68 to 86 against ``scan_clk_out[0]``. The shift
constraints set 1.6 ns of input and output delay, and 0 as the minimum, on
every scan port, counted from the mean arrival of the forwarded clock at its
port.

==============  ====================================================================
Port            Rule against the rising edge ``n`` of its ``scan_clk_out[i]``
==============  ====================================================================
``scan_in``     may change from edge ``n`` on and must be stable 1.6 ns after it.
                The block shifts it in at edge ``n + 1``.
``scan_out``    changes after edge ``n`` and is valid from 2.4 ns after it
                (4.0 ns less 1.6 ns) until edge ``n + 1``. Strobe it in that window.
==============  ====================================================================

The bench runs the netlists without delays. It drives each ``scan_in`` bit
and reads each ``scan_out`` bit 250 ps after the edge, and it checks that
every ``scan_out`` moves only right after a rising edge of its own forwarded
clock.

For a chain of length ``L``, the bit shifted in at edge ``k`` is on
``scan_out`` after edge ``k + L - 1``, inverted if ``L`` is odd. To load a
chain, shift ``L`` bits. The bit shifted in at the ``m``-th of those edges
ends in position ``L - m``, where position 0 is next to ``scan_in``. A flop
of a partition or of the top's own chains stores the bit true at an even
position of its level's chain and inverted at an odd one, as the ``flop``
lines of ``scan_chains.txt`` give it. For a partition chain at the top, the
head register (position 0) stores the bit true, partition flop ``k`` sits at
position ``k + 1``, and the tail register stores what the partition's
``scan_out`` gives it. The position of every flop is in the ``segment`` lines
of the description file and the ``flop`` lines of each level's
``scan_chains.txt``.

Capture
~~~~~~~

The design has no capture mode at this revision. Both modes hold
``scan_en`` constant (0 in ``func``, 1 in ``shift``), so no timing check
covers a capture cycle with ``scan_en`` at 0 on the shift clocks, and no bench
lowers ``scan_en`` in shift mode. The tests that you can base on this
revision are shift tests: load a pattern, unload it, and compare.

If a capture cycle is added later, note the following from the RTL. The scan
flops take their functional inputs on the next edge of their phase, and the
clock gates follow their functional enables. The SRAMs stay idle, because
``scan_mode`` gates their read and write enables. The head and tail registers
have no ``scan_en`` select, so they move their chains' end bits on every edge
of their phase, capture edges included.

Leaving shift mode
~~~~~~~~~~~~~~~~~~

After the last unload edge, lower ``scan_en`` and then ``scan_mode``.
``scan_clk_out`` goes to 0 with ``scan_mode``, the counter clears at the
next rising edge of ``clk``, and the clock muxes return every clock pin to
``clk`` and ``ring_clk``. The muxes expect a static select, so a clock pin can
see a short pulse while ``scan_mode`` falls. The registers hold scan data in
any case, so assert ``rst_n`` and ``ring_rst_n`` and release them as after
power-up (``doc/interface.rst``, *Resets*), with ``ring_clk`` running, before
you send traffic. The bench does not leave shift mode, so this sequence has
not been simulated.

Description file
----------------

``make scan-description`` runs ``scripts/scan_description.py`` on the two
chain descriptions of the layout, the top's shift constraints and both final
netlists (``build/<level>/pnr/12_final.v``). It writes
``build/wmb_top/pnr/scan_description.txt`` and copies it to
``doc/scan_description.txt``, a generated file that is committed with its
generator. Its header names the inputs with the first 16 digits of their
sha256 and explains the record types:

==========  =========================================================================
Record      Contents
==========  =========================================================================
design      top, partitions, chain counts and scan flop cell
clock       period of ``clk`` in shift mode
phase       each shift clock, its forwarded port, period and edge times against ``clk``
chain       number, ports, partition and partition chain or ``top``, domain, phase,
            forwarded clock, length (and length inside the partition), head and tail
            register, polarity, lockup latches
segment     which positions of a chain are a head or tail register, or which flops of
            which level's ``scan_chains.txt``, under which instance
reason      each reason for leaving registers out of scan, with its count
excluded    each register left out, with its reason and cell
==========  =========================================================================

The script fails with one line on a missing input, a line that it cannot
parse, a header whose chain count differs from the chain lines, a chain whose
length differs from its flop lines, a missing head or tail register, scan
bits that are not covered once each, a shift clock without its forwarded
copy, or a lockup latch in either netlist. ``make scan-description-bad``
shows it failing on a partition description with the last flop line of chain
3 removed, a top description whose header gives one chain more than it
lists, a top description with an extra line of an unknown kind, and a
missing file.

``make targets-scan-top`` checks the same chains by simulation. It shifts
random data through all 87 chains of both final netlists at once, and passes
only with ``SCAN PASS: 87 chains``. On the release 1.5 layout it passed all
87 chains (890 cycles, seed 1, ``runs/release_1_5.rst``).
