# Cunner-WMB bank partition
include = "signoff/wmb_bank.limits.toml"
design = "designs/wmb_bank.json"

[files]
synth = "build/wmb_bank/synth/wmb_bank.v"
def = "build/wmb_bank/pnr/12_final.def"
gds = "build/wmb_bank/pnr/wmb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/wmb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmb_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Every port is driven by one of the top's repeaters and loads one, with up to 50 um of wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Requests, responses and core chains against the top: a register at each end
# and one repeated wire of at most 350 um, split as derived in doc/constraints.rst
[[timing.port]]
name = ["req_*", "rsp_*", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# Register ring between the nodes, against the 10 ns ring clock
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains in shift mode: head and tail registers on the partition's own phase
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Top-facing ports in shift mode: the top's own phase lies 1 to 3 ns from the partition's
[[timing.port]]
name = ["req_*", "rsp_*", "ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Data-array ports in shift mode, held still, at the share of the scan budget
[[timing.port]]
name = ["da_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Resets assert asynchronously; each level releases them through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through a two-flop synchronizer on the domain's own clock"

# Ring-side handshake and reset state into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.rst_n_sync*", "u_ring_registers.config_toggle*", "u_ring_registers.counter_request*", "u_ring_registers.clear_corrected_toggle*", "u_ring_registers.clear_poisoned_toggle*"]
reason = "single toggles and the ring's reset state, each through a two-flop synchronizer on clk"

# Core-side acknowledge and reset state into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_n_sync*", "u_status.counter_ack*"]
reason = "the core's reset state and the counter acknowledge, each through a two-flop synchronizer on ring_clk"

# Configuration, held by the ring while its toggle is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.config_high_water*", "u_ring_registers.config_age_limit*"]
reason = "held while the configuration toggle passes its synchronizer"

# Counter snapshots, held by the core until the ring toggles its request again
[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_corrected*", "u_status.snapshot_poisoned*", "u_status.snapshot_occupancy*"]
reason = "held until the next counter request, and read only once the acknowledge has passed its synchronizer"

# Scan chains are stitched in layout between the declared scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops to scan flops and stitches the chains between the scan ports"
