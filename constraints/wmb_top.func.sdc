# Top level, functional mode

source /opt/signoff/sdc.tcl

# Find the register of a group nearest the group's mean clock arrival at every corner, and give it as the
# reference of a port budget; the clock alone before the tree
proc at_group_arrival {clock pattern} {
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    return $words
  }
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "at_group_arrival: no register of $clock matches $pattern"
  }
  set name [get_name [lindex [get_clocks $clock] 0]]
  set offsets {}
  foreach scene [sta::scenes] {
    if {[info commands $scene] ne ""} {
      set scene [$scene name]
    }
    set times {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $times] != [llength $pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $pins time $times {
      dict lappend offsets [get_full_name $pin] [expr {abs($time - $mean)}]
    }
  }
  if {[dict size $offsets] == 0} {
    error "at_group_arrival: no arrival of $clock at $pattern"
  }
  set ranked [lmap {label values} $offsets {list [tcl::mathfunc::max {*}$values] $label}]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list -clock $clock -reference_pin [get_pins $best]]
}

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
for {set chain 0} {$chain < 75} {incr chain} {
  if {$chain == 74 || ($chain < 64 && $chain % 16 == 15)} {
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

# Data-array ports of the four partitions. Each passes straight to its partition's pin, so its budget
# counts from the partition's own clock: the chain head and tail registers on the partition's muxed
# clock, whose tree the partition's clock pin shares and follows across corners.
for {set bank 0} {$bank < 4} {incr bank} {
  set own [at_group_arrival clk "u_test.u_bank${bank}_scan_link.*"]
  set inputs [get_ports "da${bank}_req_credit da${bank}_rsp_valid da${bank}_rsp_data*"]
  set outputs [get_ports "da${bank}_req_valid da${bank}_req_write da${bank}_req_addr* da${bank}_req_data* da${bank}_rsp_credit"]
  set_input_delay {*}$own -max 330 $inputs
  set_input_delay {*}$own -min 0 $inputs
  set_output_delay {*}$own -max 330 $outputs
  set_output_delay {*}$own -min 0 $outputs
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
