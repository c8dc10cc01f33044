# Timing repair on the extracted routes

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

set reports $results/reports/route_repair
file mkdir $reports
source $flow_dir/extract.tcl
set spef $results/11_route_repair.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks

# Pad the ends that miss hold in either mode at either corner, then route the changed nets again
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_count 1 -slack_max 0]]
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_count 1 -slack_max 0]]
puts "routed: $setup_misses ends miss setup, $hold_misses miss hold"
run_hook route_repair_options

# Keep the level's margin under every slew limit, where its settings give one, also on the trees behind the
# ports that the modes hold constant
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
if {$hold_misses > 0 || $setup_misses > 0 || $slew_margin > 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  with_case_lifted {
    repair_design -slew_margin $slew_margin
  }
  repair_timing -setup {*}$late_setup_options
  repair_timing -hold -hold_margin [expr {$hold_margin / 2}] {*}$late_hold_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
  extract_for_timing $spef
  report_scene_slacks
}
check_placement

run_hook route_repair
write_db $results/11_route_repair.odb
