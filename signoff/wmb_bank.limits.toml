# Cunner-WMB bank partition: limits from the block implementation specification
kind = "block"
kit = "asap7"

# planned size: ceiling at twice the 25,000-cell estimate
cells = 50000

[limits]
# static drop share of the partition: 1.0% at 1.25x the workload power
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# register ring clock, functional
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# both clock ports carry the partition's 250 MHz shift clock in shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# data-array credit ports, north edge
[[timing.port]]
name = ["da_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# outline for 50% utilization: 14,156 um2 at RTL freeze; the RTL of release 1.3 adds 1,342 scan flops a
# partition and needs about 15,450 um2 at 50%, with room here for one outline step
[[goal]]
figure = "die_area_um2"
max = 15700
