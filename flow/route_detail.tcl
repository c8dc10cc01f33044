# Detailed route

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Route on the guides, timed in both modes, up to the top layer with the keep-out bands left free
set reports $results/reports/detailed_route
file mkdir $reports
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
read_scenes
estimate_parasitics -global_routing
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt r]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "FIGURE route_violations $violations"

run_hook route_detail
write_db $results/10_droute.odb
write_def $results/10_droute.def
