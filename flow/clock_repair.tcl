# Timing repair after the clock tree

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Time both modes on the built tree, the port budgets now counted from the registers' mean clock arrival
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_scenes
estimate_parasitics -placement
report_scene_slacks

# Balance the level's own clock pins and phases, where its settings name a script
if {[info exists clock_balance]} {
  source $flow_dir/$clock_balance
  report_scene_slacks
}

# Delay each input whose loads miss hold behind its port buffer, where setup leaves room, so that all the loads
# of a port share one chain of hold cells
proc delay_inputs {} {
  set added 0
  for {set round 1} {$round <= $::input_hold_rounds} {incr round} {
    set nets {}
    foreach port [get_ports -filter "direction == input"] {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set buffer [get_cells -of_objects $loads]
      if {![string match BUF* [get_property $buffer ref_name]]} {
        continue
      }
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      if {[get_property $output slack_min] < $::hold_margin && [get_property $output slack_max] > $::input_hold_setup_room} {
        lappend nets [get_full_name [get_nets -of_objects $output]]
      }
    }
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      insert_buffer -buffer_cell $::input_hold_cell -net $net -buffer_name hold_input -net_name hold_input_net
    }
    incr added [llength $nets]
    estimate_parasitics -placement
    puts "input hold: round $round delays [llength $nets] inputs"
  }
  puts "FIGURE input_hold_cells $added"
}

# Repair limits, then setup at the slow corner, then hold in both modes at both corners, inputs first
repair_design
repair_timing -setup -setup_margin $setup_margin
delay_inputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_scene_slacks
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
set report_stage cts_repair
source $flow_dir/report.tcl

run_hook clock_repair
write_db $results/8_cts_repair.odb
