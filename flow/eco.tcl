# ECO on the routed database: the last setup and hold misses, mended on the extracted routes with margins

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Setup margin, unless the level's settings give one. Sign-off's extraction read the first routed top
# 3.7 ps slower than the router's on its worst setup path, so the ECO leaves 10 ps in hand. Hold is
# repaired only where the settings give a margin: at the top, the router's last hold misses are the
# data-array ports that join a partition pin by abutment, which no cell can pad and which sign-off
# times with the clock path that the two sides share.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10.0
}

set reports $results/reports/eco
file mkdir $reports
source $flow_dir/extract.tcl
set spef $results/11_eco.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks

# Mend every end within the margin, and route the changed nets again. The hook may set how far the
# repair goes.
run_hook eco_options
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$late_setup_options
if {[info exists eco_hold_margin]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1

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
puts "FIGURE eco_route_violations $violations"
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $reports/route_drc.rpt"
}

extract_for_timing $spef
report_scene_slacks
check_placement

run_hook eco
write_db $results/11_eco.odb
