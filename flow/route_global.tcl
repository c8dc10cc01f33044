# Global route

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Time both modes, so that the router knows the clock nets and the late ones
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_scenes
estimate_parasitics -placement

# Drop the congestion markers of an earlier route, which the router would report again
proc clear_route_markers {path} {
  file delete -force $path
  set category [$::block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Route every net on the gcell grid
set reports $results/reports/global_route
file mkdir $reports
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
clear_route_markers $reports/congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_scene_slacks

# Repair what the routes cost, then route the changed nets again
clear_route_markers $reports/congestion.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$late_setup_options
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Sum the overflow in the last congestion report, in tracks over the adjusted capacity
proc route_overflow {path} {
  set overflow 0
  if {[file exists $path]} {
    set file [open $path r]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr overflow $tracks
      }
    }
    close $file
  }
  return $overflow
}

# Route all nets afresh, with more rounds, where the incremental route left overflow. Overflow over the
# level's limit stops the stage; the detailed router must clear what the limit lets through.
set overflow [route_overflow $reports/congestion.rpt]
if {$overflow > 0} {
  puts "global route: $overflow tracks of overflow after the repairs, routing all nets again"
  clear_route_markers $reports/congestion.rpt
  set rounds [expr {[info exists route_rounds] ? [list -congestion_iterations $route_rounds] : {}}]
  global_route -verbose -allow_congestion {*}$rounds -congestion_report_file $reports/congestion.rpt
  set overflow [route_overflow $reports/congestion.rpt]
}
puts "FIGURE overflow $overflow"

estimate_parasitics -global_routing
report_scene_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
if {$overflow > $route_overflow_limit} {
  error "global route left an overflow of $overflow tracks, see $reports/congestion.rpt"
} elseif {$overflow > 0} {
  puts "global route: $overflow tracks of overflow left for detailed routing, at most $route_overflow_limit"
}

run_hook route_global
write_db $results/9_groute.odb
