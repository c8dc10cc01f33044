Top sign-off, whole run on the third route
==========================================

This whole run (``signoff run signoff/wmb_top.toml -j 10 --record``, folder
``build/signoff/wmb_top``) judged the layout of `top_route_3
<top_route_3.rst>`_ on commit ``540f42b``, with the partition's views and
its sign-off run of `signoff_bank_2 <signoff_bank_2.rst>`_. A first start of
it, beside the stopped run of `signoff_top_1 <signoff_top_1.rst>`_ and other
jobs, was killed by the machine's memory limit (its main process held 13 GB)
and was started again alone with the shift-mode power run.

The verdict is ``SIGNOFF FAIL wmb_top (not signed off): 24 passed; failed:
ir; open: parasitics, electrical, sdc``, after 2 h 19 min. ``ir`` counts as
failed because its row was added to ``signoff/pending`` after the run had
started; the three open checks fail only on rows of that list. Its figures
are in ``runs/signoff.csv``.

========================  ======  ==================================================================
Check                     Result  Figures and lines
========================  ======  ==================================================================
lock, size, structure,    PASS    structure lists the five unread address bits; equiv and rtl
design, equiv, rtl                compare with ``scan_en`` at 0
bench, coverage           PASS    14 of 14, 3 of 3
gatesim, mutants          PASS    20 of 20, 2 of 2
placement, grid           PASS    4 of 4, 7 of 7
power                     PASS    4 of 4; the top's own cells 52.8 mW, each partition at its own
                                  run's 46.5 mW
crossings                 PASS    5 of 5
drc                       PASS    3 of 3, on 228 of the die's 1,136 windows
corners, slack            PASS    11 of 11, 42 of 42 (below)
lvs, macros               PASS    7 of 7, 11 of 11; the partitions traced to their pins
ir                        FAIL    VDD 3.01% (21.1 mV at ``clkbuf_leaf_16__08119_``, 397.3, 20.3 um),
                                  VSS 2.30% (16.1 mV at ``clkbuf_memory_0``, 362.3, 20.0 um),
                                  against 1.6%
routing                   PASS    6 of 6
exceptions, clocks,       PASS    3 of 3, 22 of 22, 19 of 19
constrained
parasitics                open    the 2,440 abutted data-array nets, a ``tool:`` row
electrical                open    ``port_buffers`` on the 2,440 data-array ports alone, a ``tool:``
                                  row; slew and the other ports now pass
sdc                       open    the data-array port budgets against the mean clock arrival:
                                  inputs' -min 10.6 to 36 ps over 0, outputs' -max 300.5 to
                                  319.4 ps, in functional mode; bank 0 by 31 ps in shift mode
goals                     PASS    2 of 2
========================  ======  ==================================================================

Timing, the worst slack of each session in picoseconds:

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +11.9       +34.3
func   TT      +131.3      +17.3
func   FF      +178.2      +4.2
shift  SS      +159.4      +15.7
shift  TT      +427.2      +15.0
shift  FF      +571.6      +6.4
=====  ======  ==========  =========

What is open
------------

- **ir** fails in functional mode: the worst nodes are the top's own clock
  buffers among the queue SRAMs, where the memories cut the grid below M7.
  The partitions' supply pins see under 0.01%. It is listed in
  ``signoff/pending``; the grid or the cells' places around the SRAM row
  must change.
- **parasitics**, **electrical** and **sdc** fail only on their rows in
  ``signoff/pending``: the abutted data-array ports (``tool:``) and their
  budgets' reference.

The shift-mode power and IR run on this layout
(``signoff run signoff/wmb_top_shift.toml --only power,ir``, folder
``build/signoff/wmb_top-shift``) passed: 89.99 mW, of which 71.4 mW are the
four partitions at their own shift power, and 0.699% of drop on VDD against
the top's 1.6%, half the 1.464% of the layout before, whose M8 pairs stood
only under the bump rows.
