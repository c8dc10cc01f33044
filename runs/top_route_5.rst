Top level, fifth route to GDS
=============================

This run takes the fourth route (`top_route_4 <top_route_4.rst>`_) through
the flow at ``fb1722d``, which mends the two electrical faults of its whole
run (`signoff_top_3 <signoff_top_3.rst>`_), and then through one more ECO
change, on commit ``486fe71``. It ran in ``build/wmb_top/pnr`` at 8 threads,
over the partition of `bank_route_2 <bank_route_2.rst>`_, which was rebuilt
from the committed flow first and came out unchanged.

At ``fb1722d`` the ECO gave 13 ports a buffer of their own (``rst_n`` among
them) and swapped every delay cell on more than 40 um of wire, with the
router's timing of the fourth route: setup +3.8 ps at SS, hold +1.7 ps at FF.
A sign-off run of the electrical check on that layout
(``signoff run signoff/wmb_top.toml --only electrical``, folder
``build/lead/so-top-elec``) failed on slew at 43 pins in both modes at SS, and
on the ports of the pending list::

    fail slew/func/SS: 43 pins over; worst rebuffer207/A 0.3662 ns (at most 0.32), rebuffer361/A 0.3659 ns (at most 0.32)
    fail port_buffers: 2440 ports meet logic with no buffer or pad between: da0_req_addr[0], da0_req_addr[10], ... and 2435 more

Cause
-----

All 43 pins lie on four nets of the ``scan_en`` buffer tree, each driven by
an ``INVx1`` over about 60 um of wire to 10 or 11 loads (``rebuffer206`` to
``rebuffer207`` and nine more). Both modes hold ``scan_en`` by case analysis
(0 in ``func``, 1 in ``shift``), so the router's timer propagates no
transition on the tree: it read 0.00 ps at ``rebuffer206/Y``, and none of the
flow's design-rule repairs saw the nets. Sign-off judges slew on every net.
With the case analysis lifted, the router read the same pins at 387 to 388 ps
at SS, close to sign-off's 366 ps.

Fix
---

Each ECO round now repairs design rules twice: as before, and once more with
every ``set_case_analysis`` on a port of the modes' constraints lifted, then
set again (``repair_design_rules`` in ``flow/eco.tcl``). The lifted repair
resized 6 cells and added 4 buffers on the four nets. With the case analysis
lifted, ``rebuffer207/A`` now reads 200 ps at SS in the router, and no pin is
over the limit.

The lifted repair acted only in the ECO's second round. In the first round
the repairs run on placement estimates, because the new port buffers are
timed with ``estimate_parasitics -placement``, and under those estimates the
tree stays within the 15% slew margin; a probe on the ECO's input database
with extracted routes repaired 6 nets at once. The second round ran because
one hold end missed after the first. So that the repair no longer rests on a
hold miss, the ECO now also counts slew misses with the case analysis
lifted before it decides on another round, and runs one while any remain.
Rebuilt with that change, the ECO logged::

    ECO round 2: 0 ends miss setup, 1 miss hold, 43 pins miss slew
    ECO round 3: 0 ends miss setup, 0 miss hold, 0 pins miss slew

and the final DEF came out byte-identical to the one before the change
(SHA-256 ``9b2e4493cdf61609...``), so every figure below stands for it.

Result
------

==============================  ==============  ==============
Figure                          Fourth route    Fifth route
==============================  ==============  ==============
cells                           22,384          22,389
cell area                       3,759.8 um2     3,760.2 um2
hold buffers (make targets)     5.33%           5.33% (2,854)
SLVT share                      5.54%           5.54%
router setup, SS                +3.8 ps         +3.8 ps
router hold, FF                 +1.7 ps         +1.7 ps
ECO rounds                      2               3
route violations                0               0
==============================  ==============  ==============

Neither margin that sign-off keeps was spent: setup and the top's hold
buffers are as before, and the partition is unchanged (7.43% hold buffers).
The layout's own targets, read by ``make targets`` on it, all pass:
channels 11.016 um, chains 587 (partition) and 631 (top), slot error
114.6 ps at SS and 86.1 ps at FF, scan shift simulation of the partition
(16 chains) and of the top (75 chains).
