# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM model has a typical view only, so its delays take twice the design's derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test mode off: scan_mode selects clk and ring_clk at every clock mux, holds
# the shift-clock divider cleared and scan_clk_out at 0
set_case_analysis 0 [get_ports scan_mode]
# Scan shift off: functional mode holds scan_en at 0
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set noc_inputs [get_ports {noc_req_valid noc_req_write noc_req_addr* noc_req_tag* noc_req_mask* noc_req_data* noc_rsp_ready}]
set noc_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_tag* noc_rsp_data* noc_rsp_status*}]
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
  if {$chain == 86 || ($chain < 68 && $chain % 17 == 16)} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

# NoC ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 450 $noc_outputs
set_output_delay {*}$core -min 0 $noc_outputs

# Data-array ports of the four partitions. Each passes straight to its partition's pin, and counts from
# the mean clock arrival like every other port; the layout clocks each partition's registers at that mean,
# less a small lead.
for {set bank 0} {$bank < 4} {incr bank} {
  set inputs [get_ports "da${bank}_req_credit da${bank}_rsp_valid da${bank}_rsp_data*"]
  set outputs [get_ports "da${bank}_req_valid da${bank}_req_write da${bank}_req_addr* da${bank}_req_data* da${bank}_rsp_credit"]
  set_input_delay {*}$core -max 330 $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max 330 $outputs
  set_output_delay {*}$core -min 0 $outputs
}

# Scan ports, held still in functional mode, against the clock of their chain
set_input_delay {*}$core -max 333 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 333 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# The top's own logic crosses from clk to ring_clk only through the two-flop
# synchronizer of the Gray-coded queue level. Bound it to one core period and
# drop hold between the two clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert asynchronously and are released through a synchronizer on
# their own clock in each level. Bound their wires to one core period and drop removal.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Each partition's Liberty model gives its reset pins a setup against its clock pin from which the
# partition's own clock insertion (up to 303 ps at SS) is taken off, while the bound above ignores clock
# latency, so at the pin the reset's path inside the partition would be left that much unbounded. Bound
# the top's part to 833 ps less that insertion, so that the whole path from the port to each partition's
# synchronizer stays within 833 ps, as flat timing of both netlists checks it.
set_max_delay 530 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
  -to [get_pins {u_bank*/rst_n u_bank*/ring_rst_n}]
