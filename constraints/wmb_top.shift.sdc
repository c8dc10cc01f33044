# Top level, shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 1000 [get_ports clk]

# The Johnson counter divides clk by four. Each phase is defined on the buffer
# behind the counter, and phase i rises i ns after phase 0.
create_generated_clock -name shift_clk0 -source [get_ports clk] -edges {1 5 9} [get_pins u_test.u_phase0_buffer.u_buf/Y]
create_generated_clock -name shift_clk1 -source [get_ports clk] -edges {3 7 11} [get_pins u_test.u_phase1_buffer.u_buf/Y]
create_generated_clock -name shift_clk2 -source [get_ports clk] -edges {5 9 13} [get_pins u_test.u_phase2_buffer.u_buf/Y]
create_generated_clock -name shift_clk3 -source [get_ports clk] -edges {7 11 15} [get_pins u_test.u_phase3_buffer.u_buf/Y]

# Forwarded shift clocks, against which the tester times the scan ports
create_generated_clock -name scan_clk_out0 -source [get_pins u_test.u_phase0_buffer.u_buf/Y] -master_clock shift_clk0 -divide_by 1 [get_ports {scan_clk_out[0]}]
create_generated_clock -name scan_clk_out1 -source [get_pins u_test.u_phase1_buffer.u_buf/Y] -master_clock shift_clk1 -divide_by 1 [get_ports {scan_clk_out[1]}]
create_generated_clock -name scan_clk_out2 -source [get_pins u_test.u_phase2_buffer.u_buf/Y] -master_clock shift_clk2 -divide_by 1 [get_ports {scan_clk_out[2]}]
create_generated_clock -name scan_clk_out3 -source [get_pins u_test.u_phase3_buffer.u_buf/Y] -master_clock shift_clk3 -divide_by 1 [get_ports {scan_clk_out[3]}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM model has a typical view only, so its delays take twice the design's derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test mode on: scan_mode selects the shift phases at every clock mux and runs
# the divider, and ring_clk then reaches no register
set_case_analysis 1 [get_ports scan_mode]
# Scan shift on: shift mode holds scan_en at 1
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set noc_inputs [get_ports {noc_req_valid noc_req_write noc_req_addr* noc_req_tag* noc_req_mask* noc_req_data* noc_rsp_ready}]
set noc_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_tag* noc_rsp_data* noc_rsp_status*}]

# Scan ports, each against the forwarded copy of its chain's phase
for {set phase 0} {$phase < 4} {incr phase} {
  set chain_in {}
  set chain_out {}
  for {set chain [expr {17 * $phase}]} {$chain < 17 * $phase + 17} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
  }
  if {$phase == 0} {
    for {set chain 68} {$chain < 87} {incr chain} {
      lappend chain_in "scan_in\[$chain\]"
      lappend chain_out "scan_out\[$chain\]"
    }
  }
  set forwarded [at_mean_arrival scan_clk_out$phase]
  set_input_delay {*}$forwarded -max 1600 [get_ports $chain_in]
  set_input_delay {*}$forwarded -min 0 [get_ports $chain_in]
  set_output_delay {*}$forwarded -max 1600 [get_ports $chain_out]
  set_output_delay {*}$forwarded -min 0 [get_ports $chain_out]
}

# NoC ports and the register ring, held still, against the top's own phase
set own [at_mean_arrival shift_clk0]
set_input_delay {*}$own -max 1600 $noc_inputs
set_input_delay {*}$own -min 0 $noc_inputs
set_output_delay {*}$own -max 1600 $noc_outputs
set_output_delay {*}$own -min 0 $noc_outputs
set_input_delay {*}$own -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$own -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$own -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$own -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Data-array ports, held still, against the mean arrival of their partition's phase
for {set bank 0} {$bank < 4} {incr bank} {
  set phase [at_mean_arrival shift_clk$bank]
  set inputs [get_ports "da${bank}_req_credit da${bank}_rsp_valid da${bank}_rsp_data*"]
  set outputs [get_ports "da${bank}_req_valid da${bank}_req_write da${bank}_req_addr* da${bank}_req_data* da${bank}_rsp_credit"]
  set_input_delay {*}$phase -max 1600 $inputs
  set_input_delay {*}$phase -min 0 $inputs
  set_output_delay {*}$phase -max 1600 $outputs
  set_output_delay {*}$phase -min 0 $outputs
}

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
