Flat timing on the fourth top route
===================================

This is ``make targets-flat-timing`` on the final netlists and parasitics that
the whole sign-off runs wrote: the partition's from `signoff_bank_3
<signoff_bank_3.rst>`_ (``build/signoff/wmb_bank``) and the top's from
`signoff_top_3 <signoff_top_3.rst>`_ (``build/signoff/wmb_top``, the layout
of `top_route_4 <top_route_4.rst>`_, commit ``3d61626``). The four partitions
are read by instance, with the partition's crossing exceptions applied by
register, as in `flat_2 <flat_2.rst>`_.

======  ======  =========  =========  ===========  ============  =============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS     Hold TNS      Hold failing
======  ======  =========  =========  ===========  ============  =============
func    SS      +21.8      0          +24.3        0             0
shift   SS      +82.8      0          +24.3        0             0
func    FF      +170.6     0          +1.3         0             0
shift   FF      +440.3     0          -1.2         -2.7          7
======  ======  =========  =========  ===========  ============  =============

Slack is in picoseconds. In each session 621 drivers had no parasitics and
610 had part of them: 621 drive no pin, 290 are top inputs that meet a
partition pin by abutment and 320 are partition drivers whose nets leave by a
partition pin for a top port alone; no other driver lacked parasitics. All
2,440 top ports that join a partition pin meet one buffer inside it.

Hold at FF in shift mode misses on 7 ends by up to 1.2 ps, the worst the D pin
of ``u_bank0/u_array_port.g_slot[1].stored_data[22]``, fed from
``da0_rsp_data``. In shift mode these registers take their scan input, so the
D pin is not captured; the miss is listed in ``signoff/pending`` all the
same, because the script judges every end. On the third route the same
session missed by 5.7 ps on 177 such ends: the data-array inputs now carry
25 ps of hold delay inside the partition, and the top sets each partition's
clock pin on the hold slack of its data-array ports.

The worst functional hold end at FF, +1.3 ps, is a scan input inside
``u_bank3``; the partition's own sign-off gives +1.3 ps as its worst hold slack.
