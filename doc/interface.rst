Cunner-WMB interface
====================

Cunner-WMB takes one sector request a cycle from the NoC, folds masked stores
into whole sectors under a (72,64) SEC-DED code, and keeps the L2 data array
behind it up to date. You see it through the NoC ports and the four data-array
ports of ``wmb_top``, the register ring, and the test ports. This document
gives what is visible at those ports and at the ring registers, for both
hardened levels (``wmb_top`` and ``wmb_bank``).

All times are in cycles of the port's clock. Every port is sampled and driven
on the rising edge of its clock.

Ports of wmb_top
----------------

NoC request port (``clk``)

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
noc_req_valid     1      in    request present
noc_req_ready     1      out   the top accepts a request this cycle
noc_req_write     1      in    1 store, 0 read
noc_req_addr      34     in    byte address; the sector is ``addr[33:5]``, ``addr[4:0]`` is ignored
noc_req_tag       12     in    requester's tag, returned with a read's response
noc_req_mask      32     in    byte enables of a store, bit ``b`` for byte ``b``
noc_req_data      256    in    store data, byte ``b`` at ``[8b+7:8b]``
================  =====  ====  ====================================================

NoC response port (``clk``)

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
noc_rsp_valid     1      out   response present; held with its data until accepted
noc_rsp_ready     1      in    the requester accepts the response this cycle
noc_rsp_tag       12     out   tag of the read
noc_rsp_data      256    out   sector data, word ``w`` at ``[64w+63:64w]``
noc_rsp_status    8      out   status of word ``w`` at ``[2w+1:2w]``
================  =====  ====  ====================================================

Data-array ports ``da0_`` to ``da3_`` (``clk``), one for each bank, wired
straight to the partition's ``da_`` pins (see the partition table below).

Register ring (``ring_clk``): ``ring_in_valid``, ``ring_in_data[7:0]``,
``ring_out_valid``, ``ring_out_data[7:0]``.

Clocks, resets and test

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
clk               1      in    core clock, 1.2 GHz in functional mode, 1.0 GHz in shift mode
rst_n             1      in    core reset, asserted low, asynchronous assertion
ring_clk          1      in    ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n        1      in    ring reset, asserted low, asynchronous assertion
scan_mode         1      in    1 in shift mode; static in each mode
scan_en           1      in    scan shift enable
scan_in           87     in    chain inputs; see the chain and phase description
scan_out          87     out   chain outputs
scan_clk_out      4      out   the four shift clocks, forwarded; 0 in functional mode
================  =====  ====  ====================================================

Ports of wmb_bank
-----------------

Requests from the top (``clk``, south edge)

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
req_valid         1      in    one request this cycle; sent only with a credit
req_write         1      in    1 store, 0 read
req_addr          29     in    sector address, any of the 2^29 (the top sends each partition only its own bank's sectors)
req_tag           12     in    tag
req_mask          32     in    byte enables
req_data          256    in    store data
req_credit        1      out   one-cycle pulse: one request slot is free again
================  =====  ====  ====================================================

Responses to the top (``clk``, south edge)

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
rsp_valid         1      out   one response this cycle; sent only with a credit
rsp_tag           12     out   tag of the read
rsp_data          256    out   sector data
rsp_status        8      out   word status
rsp_credit        1      in    one-cycle pulse: one response slot is free again
================  =====  ====  ====================================================

Data-array ports (``clk``, north edge)

================  =====  ====  ====================================================
Port              Width  Dir   Meaning
================  =====  ====  ====================================================
da_req_valid      1      out   one request this cycle; sent only with a credit
da_req_write      1      out   1 write-back of a whole sector, 0 sector read
da_req_addr       29     out   sector address
da_req_data       288    out   coded sector of a write-back, word ``w`` at ``[72w+71:72w]``
da_req_credit     1      in    one-cycle pulse: the array has taken one request
da_rsp_valid      1      in    read data this cycle; sent only with a credit
da_rsp_data       288    in    coded sector, in the order of the reads
da_rsp_credit     1      out   one-cycle pulse: one response slot is free again
================  =====  ====  ====================================================

Ring, clocks and test: ``ring_in_valid``, ``ring_in_data[7:0]``,
``ring_out_valid``, ``ring_out_data[7:0]``, ``ring_node_id[2:0]`` (static,
tied by the top to 1 to 4 for ``u_bank0`` to ``u_bank3``), ``clk``, ``rst_n``,
``ring_clk``, ``ring_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[16:0]`` and
``scan_out[16:0]``.

Transfers and credits
---------------------

The NoC ports use valid and ready. A transfer happens in a cycle in which both
are 1. ``noc_req_ready`` does not depend on ``noc_req_valid`` in the same
cycle. ``noc_rsp_valid``, tag, data and status stay unchanged until accepted.

Every other port uses credits. The sender holds a counter of free slots at the
receiver, sends only while it is above zero, and counts it down for each
transfer. The receiver returns a slot with a one-cycle credit pulse. The counts
at reset are:

==============================  ========  ===============
Counter                         Held by   Value at reset
==============================  ========  ===============
requests to a bank              top       8
responses to the top            bank      8
data-array requests             bank      8
data-array responses            array     4
==============================  ========  ===============

The data array takes requests in the order sent and answers reads in that
order. A write-back that the bank sent before a read of the same sector is
therefore seen by that read.

Sector code
-----------

Each 64-bit word ``d`` carries eight check bits ``c``. On the data-array bus
word ``w`` is ``{c, d}`` at ``[72w+71:72w]``. The code is a Hsiao (72,64) code
with this parity-check matrix:

- data bit ``j`` for ``j`` from 0 to 55 has as its column the ``j``-th 8-bit
  value of weight three, counting the values of weight three in increasing
  order (``0x07`` first, ``0xE0`` last);
- data bits 56 to 63 have the first eight values of weight five in
  increasing order: ``0x1F``, ``0x2F``, ``0x37``, ``0x3B``, ``0x3D``, ``0x3E``,
  ``0x4F``, ``0x57``;
- check bit ``i`` has the column ``1 << i``.

``code(d)`` bit ``i`` is the XOR of the data bits whose column has bit ``i``
set. The syndrome of a received word is ``c ^ code(d)``.

==========================================  ================  ======
Syndrome                                    Word returned     Status
==========================================  ================  ======
zero                                        as received       ``00``
equal to the column of one bit              that bit flipped  ``01``
any other value                             as received       ``10``
==========================================  ================  ======

A word that decodes as ``10`` when a store's fill is merged is poisoned: its
check bits become ``code(d) ^ P`` with ``P = 0x03``, so its syndrome is then
exactly ``P``, which decodes as ``10``. A word that decodes as ``01`` is stored
corrected, with ``code(d)`` as check bits.

Memory behaviour
----------------

Stores are posted and get no response. Every read gets one response. The
sector contents seen by a read are those of an image of the data array to
which every store accepted at the NoC port before the read has been applied,
in acceptance order.

A store to a sector does this to each of its four words:

- a word with all eight mask bits set becomes ``{code(new), new}``, whatever it
  held before;
- any other word is decoded; its data, corrected where the status is ``01``,
  takes the masked bytes of the store; its check bits become ``code(data)``,
  or ``code(data) ^ P`` where the status was ``10``.

So after any store, even one with an empty mask, no word of the sector holds a
correctable error, and a word with an uncorrectable error stays poisoned until
a store writes all eight of its bytes.

A read returns each word decoded as in the table above: data, corrected where
the status is ``01``, and the status. Reads are answered in any order between
reads. The requester must keep the tags of its outstanding reads distinct.

The data array receives each sector that a store touched as a write-back, in
time: when the number of entries that the bank's merge buffer holds reaches
the high-water mark, or when the entry has had no store for the time that the
age limit sets (ring registers ``HIGH_WATER`` and ``AGE_LIMIT``).

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  ==================================================
Case                                                        Outcome
==========================================================  ==================================================
store, then read of the same sector in the next cycle       the read sees the store
store into a sector stored the cycle before                 both stores fold; each sees the one before it
read during its entry's fill merge                          answered after the merge, with every earlier store
store, read, store to a sector that is not yet filled       the read sees the first store only
several reads waiting on one fill                           each sees exactly the stores accepted before it
write-back chosen while stores to its sector are in flight  the write-back carries every store accepted before it was chosen; later stores open a new entry
two banks answering in one cycle                            both are answered; the order at the NoC port is free
ring write to a register the core is using                  the core takes the new value within 8 core cycles of the ring edge after the one at which
                                                            the node samples the frame's last byte; which of the requests in flight see it is free
==========================================================  ==================================================

Bank of a sector
~~~~~~~~~~~~~~~~

The bank of sector ``s`` (``addr[33:5]``) is ``{b1, b0}``, where ``b0`` is the
XOR of the even bits ``s[0], s[2], ... s[28]`` and ``b1`` the XOR of the odd
bits ``s[1], s[3], ... s[27]``. Bank ``k`` uses data-array port ``da<k>_`` and
sends it the full 29-bit sector address.

Latency
~~~~~~~

A read that hits a filled entry of the merge buffer, with no other traffic,
gives ``noc_rsp_valid`` at most 12 cycles after the cycle in which it was
accepted.

Register ring
-------------

The ring carries frames of three bytes, each byte with ``ring_in_valid`` or
``ring_out_valid`` set, in three consecutive ``ring_clk`` cycles. Frames are
separated by at least one cycle with valid low.

========  ===========================================================
Byte      Contents
========  ===========================================================
0         header: ``[7]`` done, ``[6]`` write, ``[5:3]`` node, ``[2:0]`` register
1         data ``[7:0]``
2         data ``[15:8]``
========  ===========================================================

A frame enters at ``ring_in_``, passes node 0 (the top), then nodes 1 to 4
(banks 0 to 3), and leaves at ``ring_out_`` after a last register in the top.
Each node adds one ``ring_clk`` cycle, so a frame takes six cycles from
``ring_in_`` to ``ring_out_``. A node passes a frame unchanged unless its done
bit is 0 and its node field equals the node's number. It then claims the frame:
a write stores the data into the register, a read replaces the data bytes with
the register's value, and either sets the done bit. A frame that leaves with
done 0 was not claimed. A write to a read-only register is claimed and changes
nothing, except at CORRECTED and POISONED (below). A register that no table
lists is claimed, reads as 0 and ignores writes.

Registers of node 0 (``wmb_top``)

=====  ==========  ======  ========  ==============================================================
Reg    Name        Access  Reset     Meaning
=====  ==========  ======  ========  ==============================================================
0      SCRATCH     RW      0x0000    free for software
1      ID          RO      0x574D    block identifier
2      QUEUE       RO      0         requests held in the top between the NoC port and dispatch, at
                                     most 66, sampled
=====  ==========  ======  ========  ==============================================================

Registers of nodes 1 to 4 (``wmb_bank``)

=====  ==========  ======  ==============  ==============================================================
Reg    Name        Access  Reset           Meaning
=====  ==========  ======  ==============  ==============================================================
0      HIGH_WATER  RW      ENTRIES - 8     entries held in the merge buffer (valid CAM entries) from which
                                           filled entries are written back; compared with the valid
                                           entries alone, not with OCCUPANCY
1      AGE_LIMIT   RW      8               an entry with no store for between 16 and 18 x AGE_LIMIT core
                                           cycles (9 for 0) is written back once filled; reads do not count
2      CORRECTED   RO      0               words that decode as ``01`` in fills and read misses, whether a
                                           store then overwrites them or not, saturating
3      POISONED    RO      0               words poisoned at a fill merge, saturating; an uncorrectable word
                                           of a read miss shows only in its status
4      OCCUPANCY   RO      0               stores the bank holds: merge entries, write-backs that wait for
                                           the data array, and stores on their way to an entry, sampled
5      ENTRIES     RO      ENTRIES         merge entries of the bank
=====  ==========  ======  ==============  ==============================================================

After ``AGE_LIMIT`` changes, by a write or a ring reset, an entry that is
already idle is written back at most 18 x the new value core cycles later (9
for 0). Write-backs under way when the number of held entries falls below
``HIGH_WATER`` still leave, so that number may settle below the mark, by an
amount that is free.

``OCCUPANCY`` counts the entries held in the merge buffer, the write-backs
whose entry is free but whose request still waits in the data-array request
queue, and the stores that wait in the bank's request FIFO or are in stage
B2 of the bank pipeline (see the plan) on their way to an entry. It reads 0
only when the bank holds no store. A store that folds into an entry can be
counted twice for a short time, and the count can exceed ``ENTRIES`` by up to
4 + 8 + 1 (the waiting write-backs, the FIFO's eight slots and the store in
B2). Requests held in the top are counted by ``QUEUE``, not here.

A write to CORRECTED or POISONED clears the count in the core within 8 core
cycles of the ring edge after the one at which the node samples the frame's
last byte. Counter values are sampled from the core domain and can be up to
16 ring cycles old.

Resets
------

``rst_n`` resets the core domain of both levels, and ``ring_rst_n`` the ring
domain. Each asserts at once and is released on the domain's own clock after
two cycles of synchronization.

While ``rst_n`` is asserted and for the synchronizer's two cycles after, no
core port accepts a transfer and no request is sent to the data array.
``noc_req_ready``, ``da<k>_req_valid`` and ``da<k>_rsp_credit`` are 0 from
the assertion of ``rst_n``. ``req_credit``, ``rsp_valid``, and
``noc_rsp_valid`` with its tag, data and status keep their values from the
assertion of ``rst_n`` to the next rising edge of ``clk``, and a response
accepted at that edge is the correct answer to its read. After that edge no
credit pulse or response is sent until the release. The data array's side of
the ``da_`` ports is reset by the same core reset and leaves reset no later
than the partition.

A core reset alone drops every request held in the top's queue, every store
held in the merge buffers, and every read not yet answered. The
configuration registers keep their values. While the core domain of a node is
in reset, the node passes every ring frame unchanged, and the error counters
read as zero after it. The node sees its core's reset through a two-flop
synchronizer on ``ring_clk``, so for up to three ring cycles after ``rst_n``
asserts, and after the core domain leaves reset, a node may either claim or
pass a frame.

A ring reset alone returns every ring register to its reset value and drops
frames in flight. It also clears the CORRECTED and POISONED counts in the
core. The core keeps running, and takes the default high-water mark and age
limit within 8 core cycles. While ``ring_rst_n`` is asserted no ring port
accepts a frame and ``ring_out_valid`` is 0. Bytes of a frame cut by a ring
reset that arrive after its release leave as a frame of one or two bytes,
which a node may mark claimed and which changes no register.

Test ports
----------

In shift mode ``scan_mode`` and ``scan_en`` are 1, ``clk`` runs at 1.0 GHz, and
the top divides it into four 250 MHz shift clocks whose rising edges are 0, 1,
2 and 3 ns after a rising edge of ``clk``. ``scan_clk_out[i]`` forwards shift
clock ``i``. Each ``scan_in`` and ``scan_out`` bit belongs to one shift clock,
given in the chain and phase description, and is timed against the forwarded
copy of that clock: inputs are sampled at its rising edge, and outputs change
after it. The divider starts in the first cycle of ``clk`` after ``scan_mode``
rises, so phase 0's first rising edge is known only from ``scan_clk_out``.

The chains are numbered by their bit of ``scan_in`` and ``scan_out``. Every
chain inverts its data, because the scan flop has only an inverted output, so
a bit shifted out is the complement of the bit shifted in when the chain holds
an odd number of flops.

=============  ==================================================  ===========================
Bits           Chains                                              Clock
=============  ==================================================  ===========================
17i to 17i+15  core chains 0 to 15 of ``u_bank<i>`` (i = 0 to 3)   ``scan_clk_out[i]``
17i+16         ring chain 16 of ``u_bank<i>``                      ``scan_clk_out[i]``
68 to 85       the top's own 18 core chains                        ``scan_clk_out[0]``
86             the top's own ring chain                            ``scan_clk_out[0]``
=============  ==================================================  ===========================

Each partition chain starts and ends in a head and a tail register in the
top, clocked from the same clock pin of that partition as the chain's flops,
so a partition chain is two flops longer at the top's ports than inside the
partition. At ``wmb_bank``, ``scan_in[16]`` and ``scan_out[16]`` carry the
ring chain and the other bits the core chains.
