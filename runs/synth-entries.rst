Sizing the merge buffer
=======================

``ENTRIES`` sets most of the partition's area. The partition was synthesized at
64, 48 and 40 entries from one state of the RTL, with the same settings as the
first synthesis, to find the value in 40 to 64 that brings it nearest 25,000
cells.

=======  ======  ======  ================  ===============  ================
ENTRIES  Cells   Flops   Flops on ``clk``  Cell area (um2)  Report WNS (ps)
=======  ======  ======  ================  ===============  ================
64       34,061  9,931   9,805             5,422            -61.6
48       30,561  9,243   9,117             4,960            -49.8
40       28,934  8,899   8,773             4,729            -40.1
=======  ======  ======  ================  ===============  ================

Each entry costs about 214 cells and 43 flops, and the rest of the partition
(the request FIFO, the pipeline registers of the 288-bit buses, the syndrome
and fold units) comes to about 20,400 cells on its own. At that slope 25,000
cells would need 22 entries, below the accepted range, so 40 entries comes
nearest: 28,934 cells, 16% over the estimate. The partition cannot reach
25,000 cells by this parameter alone.

At 40 entries the 13 core chains would still carry 675 flops each, over the
limit of 650, so setting ``ENTRIES`` does not spare the rise in chain counts
that `synth-first <synth-first.rst>`_ describes. The CAM's paths shorten with
fewer entries, which moves the report WNS from -61.6 to -40.1 ps.

``ENTRIES`` was passed to synthesis on the command line for these runs. The
RTL's default stays 64 until it is changed there, since the top instantiates
the partition with no parameter override.
