# Bank partition, shift mode

source /opt/signoff/sdc.tcl

# Clocks: both clock pins carry the partition's own 250 MHz shift phase
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM model has a typical view only, so its delays take twice the design's derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test mode on: shift mode holds both test inputs at 1
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set from_top [get_ports {req_valid req_write req_addr* req_tag* req_mask* req_data* rsp_credit}]
set to_top [get_ports {req_credit rsp_valid rsp_tag* rsp_data* rsp_status*}]
set from_array [get_ports {da_req_credit da_rsp_valid da_rsp_data*}]
set to_array [get_ports {da_req_valid da_req_write da_req_addr* da_req_data* da_rsp_credit}]
set from_ring [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set to_ring [get_ports {ring_out_valid ring_out_data*}]

# Scan chains: head and tail registers in the top run on this partition's phase
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$core -max 1600 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 1600 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 1600 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Top-facing ports: the top's own flops run on phase 0, from 1 to 3 ns away
# from this partition's phase
set_input_delay {*}$core -max 3400 $from_top
set_input_delay {*}$core -min 0 $from_top
set_output_delay {*}$core -max 3400 $to_top
set_output_delay {*}$core -min 0 $to_top
set_input_delay {*}$ring -max 3400 $from_ring
set_input_delay {*}$ring -min 0 $from_ring
set_output_delay {*}$ring -max 3400 $to_ring
set_output_delay {*}$ring -min 0 $to_ring

# Data-array ports
set_input_delay {*}$core -max 1600 $from_array
# The data-array inputs take 25 ps of hold delay inside the partition, beyond the 0 that the
# specification allows: at the top these ports meet the partition's pins by abutment, timed from the
# mean clock arrival of the top's own registers, and the partition's edge must fall in the window that
# its port paths leave between input and output hold, at every mode and corner
set_input_delay {*}$core -min -25 $from_array
set_output_delay {*}$core -max 1600 $to_array
set_output_delay {*}$core -min 0 $to_array

# The two clock pins reach the partition through separate muxes and trees in the
# top and may lie up to 300 ps apart, so the synchronizers between them keep the
# functional bound and hold between the two clocks is dropped. No chain crosses.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert asynchronously and are released through a synchronizer on
# their own clock. Bound their wires to one core period and drop removal.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
