Top sign-off, first whole run that judged DRC
=============================================

This whole run (``signoff run signoff/wmb_top.toml -j 10 --record``) judged
the layout of `top_route_2 <top_route_2.rst>`_, with the partition's views
and its sign-off run of `signoff_bank_2 <signoff_bank_2.rst>`_. It ran for
2 h 11 min and was stopped, unfinished, once its failures were known and the
layout that mends them (`top_route_3 <top_route_3.rst>`_) was ready for a run
of its own; ``ir``, ``routing``, ``macros``, ``levels``, ``goals``,
``faults`` and ``record`` had not reported. Its folder was kept as
``build/signoff/wmb_top-r2layout``.

========================  ======  ==================================================================
Check                     Result  Figures and lines
========================  ======  ==================================================================
lock, size, structure,    PASS    structure lists the five unread address bits; equiv and rtl
design, equiv, rtl                compare with ``scan_en`` at 0
bench, coverage           PASS    14 of 14, 3 of 3
gatesim, mutants          PASS    20 of 20, 2 of 2
crossings, placement      PASS    5 of 5, 4 of 4
corners, slack            PASS    42 of 42: setup +13.4 ps func SS, hold +3.8 ps func FF,
                                  +6.5 ps shift FF
lvs, grid, power          PASS    the partitions traced to their pins
drc                       PASS    3 of 3, on 228 of the die's 1,136 windows; 103,415 markers in 15
                                  rules that stock blocks break too
exceptions, constrained   PASS    3 of 3, 19 of 19
parasitics                FAIL    at each corner 2,440 of 25,492 loaded nets without parasitics:
                                  the data-array ports
electrical                FAIL    ``port_buffers``: 2,448 ports meet logic with no buffer: the
                                  2,440 data-array ports, ``clk``, ``scan_clk_out[0-3]``,
                                  ``noc_req_ready``, ``noc_rsp_ready``, ``ring_out_valid``;
                                  ``slew`` at SS in both modes: four pins 36 to 41 ps over 320 ps
clocks                    FAIL    ``tree/func``, ``tree/shift``: ``clk`` drives the divider's two
                                  registers with no tree between
sdc                       FAIL    the data-array port budgets, read against the mean clock arrival
                                  at SS (below)
========================  ======  ==================================================================

What each failure meant
-----------------------

- **parasitics** and **port_buffers** on the data-array ports: the plan
  fixes these ports straight to the partitions' north pins, which meet the
  top's ports by abutment at the die edge. The top has no wire on them, and
  behind each partition pin stands the partition's own port buffer, which
  sign-off cannot see inside a macro. Both are listed in ``signoff/pending``
  with a reason that starts with ``tool:``, and ``make targets-flat-timing``
  stands in for them (``doc/signoff_scripts.rst``).
- The eight other ports without a buffer, the clock port driving the divider
  directly (also the ``clocks`` failure), and the four slow pins behind one
  delay cell on a long wire are faults of the layout, mended in
  `top_route_3 <top_route_3.rst>`_.
- **sdc**: the data-array budgets count from the partition's chain head and
  tail registers in the top, which see the edge 10 to 36 ps after the mean
  clock arrival of the top's registers at SS. Against the mean, the inputs'
  ``-min`` reads 10 to 36 ps in functional mode where at most 0 is allowed,
  the outputs' ``-max`` 294 to 320 ps where at least 330 is required, and in
  shift mode bank 0's ports miss by 26 ps the other way. The reference was
  chosen so that the abutted ports, which no cell of the top can pad, meet
  hold. Counting from the mean needs the partitions' clock pins balanced on
  the mean clock arrival instead of on their head and tail registers, and a
  new route; this is listed as open in ``signoff/pending``.

The shift-mode power and IR run on this layout
(``signoff run signoff/wmb_top_shift.toml --only power,ir``, folder
``build/signoff/wmb_top-shift``) passed: 89.93 mW, of which 71.4 mW are the
four partitions at their own shift power, and 1.464% of drop against the
top's 1.6%.
