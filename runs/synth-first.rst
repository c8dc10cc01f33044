First synthesis at full size
============================

Both levels were synthesized at SS with RVT and LVT cells, the partition at the
planned 64 entries and the top with the partition as a black box. The run
counts cells and flops for the sizing and for the scan chains, and gives the
first timing of each level.

========================  ============  ===========
Figure                    ``wmb_bank``  ``wmb_top``
========================  ============  ===========
Standard cells            34,061        11,519
Flops                     9,931         5,945
Flops on ``clk``          9,805         5,849
Flops on ``ring_clk``     122           88
Reset synchronizer flops  4             8
SRAMs                     5             6
Cell area (um2)           5,422         2,273
SLVT share                0%            0%
Estimate slack (ps)       -107          +2
Report WNS (ps)           -61.6         -203.1
========================  ============  ===========

The partition is 36% over its estimate of 25,000 cells, and the top 23% under
its 15,000. The size check allows 75,000 and 45,000.

Scan chains
-----------

The chain counts do not hold these flops. The partition's 13 core chains would
carry 9,805 flops, 755 a chain, and its ring chain 122. The top's five core
chains would carry 5,743 of its own flops (its 5,849 less the 104 head and tail
registers and the two divider flops), 1,149 a chain, and its ring chain 80.
Both exceed the limit of 650, let alone the 600 planned. The layout's first
stitch of the partition confirms it::

    WARNING: chain 0 has 726 flops, over the limit of 650
    scan: chain 13 on ring_clk  122 flops

At 600 flops a chain the partition needs 17 core chains at 64 entries and 15
at 40, plus its ring chain, and the top needs 10 core chains plus its ring
chain. The chain counts, and with them the widths of ``scan_in`` and
``scan_out`` at both levels, have to rise. The item stands in
``signoff/pending``.

Timing
------

The partition's estimated miss is on the outputs that the synchronized core
reset gates (``req_credit``, ``rsp_valid``)::

    Path from u_core_reset_sync.rst_n_sync$_DFF_PN0_/QN to req_credit:
      starts at 26.401, arrives at 184.213, is needed at 137.793, slack -46.420

Synthesis times port delays from the clock's source and subtracts its
estimated tree of 175 ps from outputs, which the placed timing, counting from
the mean arrival, does not. The path still breaks the rule that every
partition port is driven by a register, and it hangs on the reset net of the
whole partition. Its report WNS of -61.6 ps lies in the CAM, on the clock gate
enables of the entries and on ``u_cam.free_index``.

The top's report WNS is on the NoC request port, which runs through the queue
level's adder before a register::

    Endpoint u_queue.level[6]$_SDFF_PP0_/D, slack -198.9959
    Startpoint noc_req_valid, rising edge of clk

The estimate hides it, because synthesis lets an input gain the tree depth.
Against the 450 ps budget at the mean clock arrival this path misses by about
200 ps at placement unless the request is registered first, as the ingress
unit plans.

Equivalence
-----------

The equivalence checker proves the synthesized partition equal to its RTL,
with ``scan_en`` held at 0 and the five SRAMs compared at their pins, in under
a minute. The same job fails on a copy of the netlist with one ``AND2x2``
turned into an ``OR2x2``, and on the layout's stitched netlist of an older
RTL. The checker's own log lines are kept in ``tools/README.rst``.

Not checked here: hold, the shift mode (synthesis reads the functional
constraints only), and the top's paths into and out of the partition, which is
a black box without timing in this run.
