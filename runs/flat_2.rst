Flat timing on the final layouts
================================

This is ``make targets-flat-timing`` on the final netlists and parasitics
that the whole sign-off runs of both levels wrote: the partition's from
`signoff_bank_2 <signoff_bank_2.rst>`_ (``build/signoff/wmb_bank``) and the
top's from `signoff_top_2 <signoff_top_2.rst>`_ (``build/signoff/wmb_top``),
the layout of `top_route_3 <top_route_3.rst>`_. The four partitions are read
by instance. Against the first run (`flat_1 <flat_1.rst>`_) the script now
applies the partition's own crossing exceptions by register, sorts the
drivers without parasitics by kind, checks that every top port joined
straight to a partition pin meets one buffer inside it, and names the worst
end over all path groups (``doc/signoff_scripts.rst``).

======  ======  =========  =========  ===========  ============  =============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS     Hold TNS      Hold failing
======  ======  =========  =========  ===========  ============  =============
func    SS      +21.4      0          +25.6        0             0
shift   SS      +168.1     0          +3.7         0             0
func    FF      +176.8     0          +3.7         0             0
shift   FF      +481.1     0          -5.7         -241.9        177
======  ======  =========  =========  ===========  ============  =============

Slack is in picoseconds. In each session 124 ring registers of each
partition were found, and 621 drivers had no parasitics and 610 had part of
them: 621 drive no pin (unread adder and memory outputs, unread address
bits), 290 are top inputs that meet a partition pin by abutment, and 320 are
partition drivers whose nets leave by a partition pin for a top port alone.
No other driver lacked parasitics. All 2,440 top ports that join a partition
pin meet one buffer inside the partition.

The first run's hold misses are gone: the partitions' synchronizer first
stages (-166.3 ps) were crossings that the top's constraints did not cut, and
the top's divider (-68.4 ps) was the far end of such a crossing in shift mode,
where one shift phase clocks both domains of a partition.

The same script on the layout of `top_route_2 <top_route_2.rst>`_ (its
stopped sign-off run's outputs) gave the same picture: +19.6 ps setup at SS,
hold met but at FF in shift mode, -5.9 ps on 137 ends.

What fails
----------

Hold at FF in shift mode misses on 177 ends, by up to 5.7 ps. Every one is
the D pin of a partition's data-array response register
(``u_array_port.g_slot[*].stored_data``), fed from a ``da<k>_rsp_data`` port.
The top's shift constraints time these inputs from the partition's head and
tail registers in the top, and in shift mode at FF the partition's registers
see their edge a few picoseconds later than those. In shift mode every one of
these registers is a scan flop that takes its scan input, so its D pin is not
captured; the miss is listed all the same, in ``signoff/pending``, because
the script judges every end. Sign-off's own timing of the top, which reads
the partition by its Liberty model, meets hold there. It was not mended in
the layout: that means moving the shift phase at each partition's clock pin
against its head and tail registers, and a new route and sign-off of the top.
