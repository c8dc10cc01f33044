Runs
====

Each row is one run of a stage. Slack is at SS in the functional mode, in
picoseconds. Synthesis gives two slacks: the estimate of the layout that
synthesis builds for, and the worst path of its own report, timed
with ideal clocks and without the buffers it leaves to the layout. Hold is not
timed before the clock tree. The records beside this file tell what each run
decided.

============================  ========  =========  =======  ============  ==========  ==========  =========  ========  ===  =============  ====================================
Run                           Level     Stage      ENTRIES  WNS estimate  WNS report  TNS report  Hold       Overflow  DRC  Cell area um2  Record
============================  ========  =========  =======  ============  ==========  ==========  =========  ========  ===  =============  ====================================
``wmb_bank/synth_entries64``  wmb_bank  synthesis  64       -107          -61.6       -7850       not timed  n/a       n/a  5422           `synth-first <synth-first.rst>`_
``wmb_bank/synth_entries48``  wmb_bank  synthesis  48       -27           -49.8       -2615       not timed  n/a       n/a  4960           `synth-entries <synth-entries.rst>`_
``wmb_bank/synth_entries40``  wmb_bank  synthesis  40       -25           -40.1       -854        not timed  n/a       n/a  4729           `synth-entries <synth-entries.rst>`_
``wmb_top/synth``             wmb_top   synthesis  n/a      +2            -203.1      -754        not timed  n/a       n/a  2273           `synth-first <synth-first.rst>`_
============================  ========  =========  =======  ============  ==========  ==========  =========  ========  ===  =============  ====================================

Run folders lie under ``build/``. The Vt trials of `synth-vt <synth-vt.rst>`_
ran on an earlier state of the RTL and are not in the table.
