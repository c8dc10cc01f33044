# Fill and final database

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Fill the rows and tie the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check the routing afresh
set reports $results/reports/final
file mkdir $reports
detailed_route -check_only -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer
set violations 0
set file [open $reports/route_drc.rpt r]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "FIGURE route_violations $violations"

# Write the database before extraction
write_db $results/12_final.odb
write_def $results/12_final.def
write_verilog -remove_cells $fill_cells $results/12_final.v

# Time both modes at both corners on the extracted wires
source $flow_dir/extract.tcl
set spef $results/12_final.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout slew cap} > $reports/setup_$name.rpt
  report_checks -scenes $name -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout slew cap} > $reports/hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set report_stage final
source $flow_dir/report.tcl

run_hook final
