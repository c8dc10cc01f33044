Flat timing, first run
======================

This is the first run of ``make targets-flat-timing`` across both levels. The
top's final netlist and parasitics come from its stopped sign-off run on the
database of `top_route_1 <top_route_1.rst>`_, and the partition's from the
flow's own final netlist and extraction of `signoff_bank_1
<signoff_bank_1.rst>`_, because the partition's sign-off outputs had been
cleared from ``build/signoff``. The four partitions are read by instance, and
the top's SDC of each mode is used::

    make targets-flat-timing \
      TOP_FINAL_NETLIST=build/signoff/wmb_top-rest/layout/final.v \
      'TOP_FINAL_SPEF=build/signoff/wmb_top-rest/parasitics/$(1).spef' \
      BANK_FINAL_NETLIST=build/wmb_bank/pnr/12_final.v \
      'BANK_FINAL_SPEF=build/wmb_bank/pnr/views/wmb_bank_$(1).spef'

======  ======  =========  =========  ===========  ============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS     Hold TNS
======  ======  =========  =========  ===========  ============
func    SS      +23.7      0          -166.3       -23,954.9
shift   SS      +126.9     0          -68.4        -1,241.8
func    FF      +176.1     0          -130.0       -28,944.8
shift   FF      +495.6     0          -38.9        -2,838.0
======  ======  =========  =========  ===========  ============

Slack is in picoseconds. Every session failed, on two counts.

- 621 drivers had no parasitics in each session. The partition's extraction
  was written for its timing views, and its net names have not yet been
  compared with the netlist's.
- Hold fails. The worst functional ends are the first stages of the
  partitions' synchronizers (``u_status.u_request_sync.stage1``), which the
  top's SDC times as if the ring and core clocks were related, because the
  partition's own crossing exceptions are not in it. The worst shift-mode end
  is the top's divider (``u_test.divider_q0``), which the top's own sign-off
  timing passes at SS (+26.2 ps). Neither was diagnosed further.

Setup passes at every corner and mode. The hold figures are not yet a
judgement of the design: the partition's crossing exceptions must join the
flat run's constraints, its parasitics must annotate every driver, and the
divider's path must be read, before this check can stand.
