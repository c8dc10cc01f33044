Flat timing on the fifth top route
==================================

This is ``make targets-flat-timing`` on the final netlists and parasitics that
the whole sign-off runs on commit ``5b7fd1e`` wrote, run again with the same
figures on those of the runs on commit ``87d668d``: the partition's from
`signoff_bank_5 <signoff_bank_5.rst>`_ (``build/signoff/wmb_bank``) and the
top's from `signoff_top_4 <signoff_top_4.rst>`_ (``build/signoff/wmb_top``,
the layout of `top_route_5 <top_route_5.rst>`_). The script now runs in
OpenSTA, the timer of sign-off's timing check, with a run-time copy of the
sequential libraries (``doc/signoff_scripts.rst``, *Flat timing*). The four
sessions took 17 minutes beside the top's sign-off run. An earlier run on the
same layouts, from the sign-off runs at ``e25a80a`` (partition) and
``486fe71`` (top) on the machine before, gave every figure below as well.

======  ======  =========  =========  ========  =========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =========  =========  ========  =========
func    SS      +20.0      0          +24.3     0
shift   SS      +48.2      0          +24.3     0
func    FF      +170.2     0          +1.3      0
shift   FF      +421.3     0          +1.3      0
======  ======  =========  =========  ========  =========

Slack is in picoseconds. All four sessions pass. In each, 621 drivers had no
parasitics and 2,440 had part of them: the 621 drive no pin, and the 2,440
are the 1,160 top inputs that meet a partition pin by abutment and the 1,280
partition drivers whose nets leave by a partition pin for a top port alone.
No other driver lacked parasitics. OpenSTA lists a partly annotated driver's
loads under it, and the script counts them apart (2,440 loads). The worst
hold end at FF in both modes, +1.3 ps, is a scan input inside each partition,
the same end and slack as in the partition's own sign-off.

Why the data-array miss went away
---------------------------------

`flat_3 <flat_3.rst>`_, run in the router's timer, missed hold at FF in shift
mode by up to 1.2 ps on 7 D pins of the partitions' data-array response
registers, such as ``u_bank0/u_array_port.g_slot[1].stored_data[22]``, fed
from ``da0_rsp_data[22]``. That port's input delay counts from a top register
clocked by ``shift_clk0``, so the launch and the capture share the clock path
from ``clk`` through the divider and the phase buffer (89 ps early, 103 ps
late). The router's timer removed no pessimism on that common path (0.0 ps),
where OpenSTA removes 14.5 ps. On the same netlists, parasitics and
constraints as `flat_3 <flat_3.rst>`_, OpenSTA read the same end at +12.8 ps,
and sign-off's own top-level timing, with the partition as a timing model,
read the port at +11.1 ps with the same 14.5 ps removed. Neither the top's
clock placement nor its padding was changed for it; the partition's 25 ps of
data-array hold delay and the top's per-partition clock pin step
(`top_route_4 <top_route_4.rst>`_) stand as they were.

Running in OpenSTA needed three changes to the script: a run-time copy of the
kit's sequential libraries without the clock gate's ``when`` condition (else
no clock passes a gate whose test enable is held at 1, and the registers
behind it go untimed), the nets of ports and unconnected pins found by name,
and the worst end's name taken before the next path search frees the paths,
which had crashed the timer.
