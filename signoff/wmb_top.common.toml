# Cunner-WMB top level, all but its layout files
include = "signoff/wmb_top.limits.toml"
design = "design.json"
# The top is large: every tool of the run gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/wmb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The partition, hardened on its own; views from its routed database, one session a corner. With its GDS
# named, levels reads the partition's own whole run on that GDS and RTL, lvs takes its inside from that run,
# and power counts each copy at that run's power.
[[macro]]
name = "wmb_bank"
lef = "build/wmb_bank/pnr/views/wmb_bank.lef"
gds = "build/wmb_bank/pnr/wmb_bank.gds"
lib = { SS = "build/wmb_bank/pnr/views/wmb_bank_SS.lib", TT = "build/wmb_bank/pnr/views/wmb_bank_TT.lib", FF = "build/wmb_bank/pnr/views/wmb_bank_FF.lib" }

# The four scan clocks forwarded to the tester
[[timing.clock]]
name = ["scan_clk_out*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Every port meets one repeater outside the die, with up to 50 um of wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode, held still, at the share of the shift budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports in shift mode, held still, at the share of the scan budget
[[timing.port]]
name = ["noc_*", "da0_*", "da1_*", "da2_*", "da3_*", "ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Resets assert asynchronously; each level releases them through its own synchronizer
# Each partition synchronizes both resets on its own clocks, which its own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_bank*.rst_n", "u_bank*.ring_rst_n"]
reason = "the raw resets go to the partitions' reset pins, and each partition releases them through its own two-flop synchronizers, judged in the partition's own crossing check"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through a two-flop synchronizer on the domain's own clock"

# Queue level into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.level_gray*"]
reason = "Gray-coded queue level, sampled through a two-flop synchronizer on ring_clk"

# Scan chains of the top are stitched in layout between the declared scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's own flops to scan flops and stitches its chains between the scan ports"

# The request covers the aligned sector, so the byte offset in the address is never read
[[allow]]
what = "unread_input"
names = ["noc_req_addr[0]", "noc_req_addr[1]", "noc_req_addr[2]", "noc_req_addr[3]", "noc_req_addr[4]"]
reason = "a request covers the aligned sector addr[33:5]; addr[4:0] is ignored by the specification"
