# Cunner-WMB top level: limits from the block implementation specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: ceiling at twice the 15,000-cell estimate
cells = 30000

[limits]
# static drop share of the top, bumps to partition pins: 2.0% at 1.25x the workload power
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# core clock in shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

# four 250 MHz shift phases, one per partition
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# ring clock port, unused by the logic in shift mode
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
optional = true

# NoC request and response ports, distant router
[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# data-array credit ports of the four partitions
[[timing.port]]
name = ["da0_*", "da1_*", "da2_*", "da3_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan chain inputs and outputs, each against its own shift phase
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# one sector per cycle: 32 bytes at 1.2 GHz
[[goal]]
figure = "bench_throughput_gbps"
min = 38.4

# one sector per cycle for reads too: reads of random sectors offered every cycle, responses taken at once
[[goal]]
figure = "bench_read_throughput_gbps"
min = 38.4

# buffer read hit without contention, request accepted to response valid
[[goal]]
figure = "bench_read_hit_cycles"
max = 12

# outline at RTL freeze: 700.920 x 152.820 um, four partitions at 50% utilization and the strip
[[goal]]
figure = "die_area_um2"
max = 107115
