Top sign-off, whole run on the third route
==========================================

This whole run (``signoff run signoff/wmb_top.toml -j 10 --record``, folder
``build/signoff/wmb_top``) judged the layout of `top_route_3
<top_route_3.rst>`_ on commit ``540f42b``, with the partition's views and
its sign-off run of `signoff_bank_2 <signoff_bank_2.rst>`_. A first start of
it, beside the stopped run of `signoff_top_1 <signoff_top_1.rst>`_ and other
jobs, was killed by the machine's memory limit (its main process held 13 GB)
and was started again alone with the shift-mode power run.

The run had not ended when this record was written, 2 h 13 min after its
start: it was still auditing its timing sessions, and ``parasitics``,
``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals``, ``faults`` and ``record`` had not reported, so it has
no verdict and ``runs/signoff.csv`` holds no figures of the top. The checks
that had reported are these.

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
- The checks still to report were expected, from the run on the second
  route (`signoff_top_1 <signoff_top_1.rst>`_) and the fixes since, to fail
  ``parasitics`` and ``electrical/port_buffers`` on the abutted data-array
  ports and ``sdc`` on the data-array port budgets, all listed in
  ``signoff/pending``, and to pass ``clocks``, ``electrical`` otherwise,
  ``constrained`` and ``exceptions``. That expectation is not a result.

The shift-mode power and IR run on this layout
(``signoff run signoff/wmb_top_shift.toml --only power,ir``, folder
``build/signoff/wmb_top-shift``) passed: 89.99 mW, of which 71.4 mW are the
four partitions at their own shift power, and 0.699% of drop on VDD against
the top's 1.6%, half the 1.464% of the layout before, whose M8 pairs stood
only under the bump rows.
