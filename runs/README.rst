Runs
====

Each row is one run of a stage. Slack is at SS in the functional mode, in
picoseconds. For synthesis it is the worst path of its own report, timed with
ideal clocks and without the buffers it leaves to the layout. Rows from
detailed routing on are on extracted parasitics, and the sign-off rows give
the figures of the sign-off command. Hold is not
timed before the clock tree. The records beside this file tell what each run
decided.

========================  ========  ==================  =======  ======  ======  ===============  ==========  ===  =============  ======================================
Run                       Level     Stage reached       ENTRIES  WNS ps  TNS ps  Hold ps          Overflow    DRC  Cell area um2  Record
========================  ========  ==================  =======  ======  ======  ===============  ==========  ===  =============  ======================================
wmb_bank/synth_entries64  wmb_bank  synthesis           64       -61.6   -7850   not timed        n/a         n/a  5422           `synth-first <synth-first.rst>`_
wmb_bank/synth_entries48  wmb_bank  synthesis           48       -49.8   -2615   not timed        n/a         n/a  4960           `synth-entries <synth-entries.rst>`_
wmb_bank/synth_entries40  wmb_bank  synthesis           40       -40.1   -854    not timed        n/a         n/a  4729           `synth-entries <synth-entries.rst>`_
wmb_top/synth             wmb_top   synthesis           n/a      -203.1  -754    not timed        n/a         n/a  2273           `synth-first <synth-first.rst>`_
wmb_bank/place_1          wmb_bank  detailed placement  64       +77.7   0       not timed        n/a         n/a  6326           `bank_place_1 <bank_place_1.rst>`_
wmb_top/place_1           wmb_top   global route        64       +73.4   0       not timed        about 9500  n/a  n/a            `top_place_1 <top_place_1.rst>`_
wmb_bank/place_2          wmb_bank  detailed placement  40       +59.2   0       not timed        n/a         n/a  5575.5         `bank_place_2 <bank_place_2.rst>`_
wmb_bank/route_1          wmb_bank  GDS                 40       +40.9   0       +6.4 FF          0           0    6085.0         `bank_route_1 <bank_route_1.rst>`_
wmb_top/place_2           wmb_top   global route        40       +58.5   0       not timed        0           n/a  3612.8         `top_place_2 <top_place_2.rst>`_
wmb_top-exp/cts1          wmb_top   clock tree          40       +0.4    0       -205.5 shift SS  n/a         n/a  4064.5         `top_cts_1 <top_cts_1.rst>`_
wmb_bank/signoff_1        wmb_bank  sign-off, PASS      40       +32.5   0       +2.4 FF          0           0    6093.2         `signoff_bank_1 <signoff_bank_1.rst>`_
wmb_top/place_3           wmb_top   global route        40       +45.6   0       not timed        656 to 0    n/a  n/a            `top_place_3 <top_place_3.rst>`_
wmb_top/route_1           wmb_top   GDS                 40       +16.8   0       -7.9 shift FF    15, then 0  0    4996.3         `top_route_1 <top_route_1.rst>`_
wmb_top/signoff_1         wmb_top   sign-off, stopped   40       +18.9   0       +0.8 FF          n/a         n/a  4996.3         `top_route_1 <top_route_1.rst>`_
wmb_bank/signoff_2        wmb_bank  sign-off, PASS      40       +32.5   0       +2.4 FF          0           0    6093.2         `signoff_bank_2 <signoff_bank_2.rst>`_
wmb_top/route_2           wmb_top   GDS                 40       +13.7   0       -2.5 shift FF    15, then 0  0    3717.9         `top_route_2 <top_route_2.rst>`_
wmb_top/signoff_2         wmb_top   sign-off, stopped   40       +13.4   0       +3.8 FF          n/a         0    3717.9         `signoff_top_1 <signoff_top_1.rst>`_
wmb_top/route_3           wmb_top   GDS                 40       +10.1   0       -3.4 shift FF    15, then 0  0    3744.5         `top_route_3 <top_route_3.rst>`_
wmb_top/signoff_3         wmb_top   sign-off, FAIL IR   40       +11.9   0       +4.2 FF          n/a         0    3744.5         `signoff_top_2 <signoff_top_2.rst>`_
wmb_bank/signoff_3        wmb_bank  sign-off, PASS      40       +32.5   0       +2.4 FF          0           0    6093.2         `signoff_bank_2 <signoff_bank_2.rst>`_
wmb_top/route_4_trials    wmb_top   GDS, 7 trials       40       n/a     n/a     -13.1 to +10.4   2 to 15     0    n/a            `top_route_4 <top_route_4.rst>`_
wmb_top/signoff_pes       wmb_top   --only, trial       40       +13.4   0       +2.9             n/a         n/a  3994.9         `top_route_4 <top_route_4.rst>`_
wmb_bank/route_2          wmb_bank  GDS                 40       +37.2   0       +1.7 FF          0           0    6145.5         `bank_route_2 <bank_route_2.rst>`_
wmb_bank/signoff_4        wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `signoff_bank_3 <signoff_bank_3.rst>`_
wmb_top/signoff_ir        wmb_top   --only power,ir     40       n/a     n/a     n/a              n/a         n/a  3797.5         `top_route_4 <top_route_4.rst>`_
wmb_top/route_4           wmb_top   GDS                 40       +3.8    0       +1.7 FF          6, then 0   0    3759.8         `top_route_4 <top_route_4.rst>`_
wmb_top/signoff_4         wmb_top   sign-off, FAIL el.  40       +3.5    0       +2.3 FF          n/a         0    3759.8         `signoff_top_3 <signoff_top_3.rst>`_
wmb_bank/signoff_5        wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `signoff_bank_4 <signoff_bank_4.rst>`_
wmb_top/route_5           wmb_top   GDS                 40       +3.8    0       +1.7 FF          6, then 0   0    3760.2         `top_route_5 <top_route_5.rst>`_
wmb_bank/signoff_6        wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `signoff_bank_5 <signoff_bank_5.rst>`_
wmb_top/signoff_5         wmb_top   sign-off, OPEN      40       +3.5    0       +2.3 FF          n/a         0    3760.2         `signoff_top_4 <signoff_top_4.rst>`_
wmb_top/signoff_6         wmb_top   sign-off, OPEN      40       +3.5    0       +2.3 FF          n/a         0    3760.2         `signoff_top_4 <signoff_top_4.rst>`_
wmb_bank/release_1        wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `release_1 <release_1.rst>`_
wmb_top/release_1         wmb_top   sign-off, OPEN      40       +3.5    0       +2.3 FF          n/a         0    3760.2         `release_1 <release_1.rst>`_
wmb_top/m6_eco_1          wmb_top   M6 band ECO, GDS    40       +3.8    0       +1.7 FF          n/a         0    3760.2         `m6_eco_1 <m6_eco_1.rst>`_
wmb_top-eco/signoff_1     wmb_top   sign-off, FAIL lv.  40       +3.5    0       +2.3 FF          n/a         0    3760.2         `m6_eco_1 <m6_eco_1.rst>`_
wmb_bank/release_1_1      wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `release_1_1 <release_1_1.rst>`_
wmb_top-eco/release_1_1   wmb_top   sign-off, OPEN      40       +3.5    0       +2.3 FF          n/a         0    3760.2         `release_1_1 <release_1_1.rst>`_
wmb_top/place_4           wmb_top   GDS, 18 trials      40       +4.1    0       +2.2 shift FF    17 then 12  0    3750.9         `top_place_4 <top_place_4.rst>`_
wmb_top/signoff_7         wmb_top   sign-off, FAIL sl.  40       -3.0    -3.5    -1.6 shift FF    n/a         0    3750.9         `signoff_top_5 <signoff_top_5.rst>`_
wmb_top/route_6           wmb_top   GDS                 40       +10.9   0       +2.0 shift FF    17 then 13  0    3844.0         `signoff_top_5 <signoff_top_5.rst>`_
wmb_top/signoff_8         wmb_top   --only, record      40       +9.2    0       +0.7 FF          n/a         n/a  3844.0         `signoff_top_5 <signoff_top_5.rst>`_
wmb_bank/release_1_2      wmb_bank  sign-off, PASS      40       +41.7   0       +1.3 FF          0           0    6145.5         `release_1_2 <release_1_2.rst>`_
wmb_top/release_1_2       wmb_top   sign-off, OPEN      40       +9.2    0       +0.7 FF          n/a         0    3844.0         `release_1_2 <release_1_2.rst>`_
wmb_bank/place_3          wmb_bank  final, 50% core     40       +21.6   0       +4.3 FF                                          `top_place_5 <top_place_5.rst>`_
wmb_top/place_5           wmb_top   global route        40       -14.5                            29          n/a                 `top_place_5 <top_place_5.rst>`_
wmb_bank/route_3          wmb_bank  final               40       +24.8   0       +4.0 FF                                          `top_place_5 <top_place_5.rst>`_
wmb_top/place_6_trials    wmb_top   routing, 3 trials   40       n/a     n/a     n/a              10 to 31    0    n/a            `top_place_5 <top_place_5.rst>`_
wmb_bank/signoff_7        wmb_bank  sign-off, FAIL el.  40                                        n/a                             `top_place_5 <top_place_5.rst>`_
wmb_top/route_7           wmb_top   final               40       -7.9    -7.9    -4.9 FF          16          0                   `top_place_5 <top_place_5.rst>`_
wmb_top/signoff_9         wmb_top   --only, FAIL sl.    40       -11.1   -11.1   +5.0             n/a         n/a                 `top_place_5 <top_place_5.rst>`_
wmb_bank/route_4          wmb_bank  GDS                 40       +24.8   0       +8.4 FF          0           0    6858.5         `top_place_5 <top_place_5.rst>`_
wmb_bank/signoff_8        wmb_bank  --only, PASS        40       +26.0   0       +7.2             n/a         n/a  6858.5         `top_place_5 <top_place_5.rst>`_
wmb_top/route_8           wmb_top   ECO                 40       +6.9    0       -12.7 FF         27          0                   `top_place_5 <top_place_5.rst>`_
wmb_bank/release_1_3      wmb_bank  sign-off, PASS      40       +26.0   0       +7.2 FF          0           0    6858.5         `release_1_3 <release_1_3.rst>`_
wmb_top/release_1_3       wmb_top   sign-off, FAIL rec  40       +5.6    0       +7.8 FF          17, then 0  0    6349.1         `release_1_3 <release_1_3.rst>`_
wmb_bank/scan_gate_1      wmb_bank  sign-off, PASS      40       +30.2   0       +11.2 FF         0           0    6706.3         `scan_gate_1 <scan_gate_1.rst>`_
wmb_top/scan_gate_1       wmb_top   --only, FAIL sl.    40       -1.5    -1.5    n/a              27          0    6154.6         `scan_gate_1 <scan_gate_1.rst>`_
wmb_top/scan_gate_2       wmb_top   sign-off, FAIL clk  40       +4.6    0       +3.3 FF          27          0    6154.6         `scan_gate_1 <scan_gate_1.rst>`_
wmb_bank/route_5          wmb_bank  sign-off, FAIL ir   40       +26.9   0       +10.8 FF         0           0    6673.4         `rebuild_1 <rebuild_1.rst>`_
wmb_bank/route_6          wmb_bank  sign-off, PASS      40       +26.9   0       +10.8 FF         0           0    6673.4         `rebuild_1 <rebuild_1.rst>`_
wmb_top/route_9           wmb_top   sign-off, OPEN      40       +7.6    0       +7.7 FF          10          0    6210.6         `rebuild_1 <rebuild_1.rst>`_
wmb_top/route_10          wmb_top   sign-off, OPEN      40       +0.6    0       +8.0 FF          2           0    6283.3         `rebuild_1 <rebuild_1.rst>`_
wmb_bank/release_1_4      wmb_bank  sign-off, PASS      40       +26.9   0       +10.8 FF         0           0    6673.4         `release_1_4 <release_1_4.rst>`_
wmb_top/release_1_4       wmb_top   sign-off, FAIL rec  40       +0.6    0       +8.0 FF          2           0    6283.3         `release_1_4 <release_1_4.rst>`_
wmb_top/route_11          wmb_top   sign-off, OPEN      40       +0.7    0       +8.8 FF          2           0    6288.3         `hold_pad_1 <hold_pad_1.rst>`_
wmb_bank/release_1_5      wmb_bank  sign-off, PASS      40       +26.9   0       +10.8 FF         0           0    6673.4         `release_1_5 <release_1_5.rst>`_
wmb_top/release_1_5       wmb_top   sign-off, OPEN      40       +0.7    0       +8.8 FF          2           0    6288.3         `release_1_5 <release_1_5.rst>`_
========================  ========  ==================  =======  ======  ======  ===============  ==========  ===  =============  ======================================

The throughput of traffic in which each partial store to a new sector is
read in the next cycle, against the data array's read latency, is recorded
in `read_after_store_1 <read_after_store_1.rst>`_ (testbench runs, no
layout).

Flat timing across both levels is recorded in `flat_1 <flat_1.rst>`_ (first
run), `flat_2 <flat_2.rst>`_ and `flat_3 <flat_3.rst>`_ (earlier final
layouts, in the router's timer) and `flat_4 <flat_4.rst>`_ (the layouts that
were signed off, in OpenSTA; all four sessions pass). The top's first
sign-off row gives the timing sessions of a whole run stopped in DRC after
82 of 228 windows; its second was stopped unfinished once its failures were
known, and its third fails on IR drop alone, beside rows of the pending
list; its fourth fails on electrical (slew and one port) and had not ended
when recorded. Its fifth and sixth are open on the two ``tool:`` rows of the
pending list alone; the sixth names the partition's GDS, so that levels
reads the partition's run. The release 1.0 rows come from one ``make signoff`` on a fresh clone of
``c28e800``, which rebuilt both levels from the committed files to the same
layouts and ran every sign-off run and own script, and from the runs of the
sign-off command with ``--release`` on those layouts (`release_1
<release_1.rst>`_). A whole run of the top at ``486fe71`` was cut off
by the machine's shutdown after 15 checks had passed, and is not in the
table. The ECO's first sign-off row failed on ``levels`` (the partition's
run had judged another build's copy of its GDS) besides the two ``tool:``
items, whose rows did not yet cover its configuration's name
(`m6_eco_1 <m6_eco_1.rst>`_). The release 1.1 rows come from one
``make signoff`` on a fresh clone of ``f22d7f9``, which rebuilt both levels,
applied the ECO and signed off the partition and the ECO'd top
(`release_1_1 <release_1_1.rst>`_). The strip trials of release 1.2 are one
row (`top_place_4 <top_place_4.rst>`_); the row gives the figures of its
adopted trial at the final stage in the router's timer, with the overflow
of its first global route and of the one after the clock tree. The first
sign-off of that top came from the clean-checkout ``make signoff`` of
``bc8a2fa``, which was stopped after the top's run once it had failed on
slack; the top was rebuilt with the ECO and clock balance set against
sign-off's timing, and its ``--only`` row recorded the figures of the new
layout (`signoff_top_5 <signoff_top_5.rst>`_). The release 1.2 rows come
from one ``make signoff`` on a fresh clone of ``c959422`` and from the
``--release`` runs on its layouts (`release_1_2 <release_1_2.rst>`_). The
release 1.3 rows come from one ``make signoff`` on a fresh clone of
``27125df``: the partition's row is its run with ``--record`` on the same
layouts, and the top's fails only on the record and levels checks that its
new figures and the partition's first run set off, beside the two ``tool:``
rows (`release_1_3 <release_1_3.rst>`_). The scan_gate rows are layouts
stitched by clock gate on the outline of the RTL freeze (`scan_gate_1
<scan_gate_1.rst>`_). The partition's route_5 and route_6 rows and the top's route_9 and
route_10 rows are the layouts of the 50% outline (`rebuild_1 <rebuild_1.rst>`_): the first partition failed on IR
drop alone, and the first top was open on the two ``tool:`` rows but failed
two of the project's own scripts. The release 1.4 rows come from one
``make signoff`` on a fresh clone of ``b9775b0``; the top's fails only on
the record check, against the figures committed before its layout was
built, beside the two ``tool:`` rows, and its route_10 row is the run with
``--record`` on the same layout (`release_1_4 <release_1_4.rst>`_). The
top's route_11 row is the same outline with the ECO's hold pads, run whole
with ``--record`` (`hold_pad_1 <hold_pad_1.rst>`_), and the release 1.5
rows come from one ``make signoff`` on a fresh clone of ``0846697``, which
rebuilt both layouts byte for byte (`release_1_5 <release_1_5.rst>`_). Run
folders lie under ``build/``. The Vt trials of `synth-vt
<synth-vt.rst>`_ ran on an earlier state of the RTL and are not in the
table.
