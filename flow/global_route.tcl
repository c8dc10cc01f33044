# First global route, for congestion

source $::env(FLOW_DIR)/load.tcl

# Route every net on the gcell grid, overflow allowed
set reports $results/reports
file mkdir $reports
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
file delete $reports/congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
report_wire_length -summary -global_route

# Count the overflow markers over the memory row and its strip, and elsewhere
set die [$block getDieArea]
set low_x [$die xMax]
set high_x [$die xMin]
set high_y [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master_name} {
    set box [$inst getBBox]
    set low_x [expr {min($low_x, [$box xMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
}
set inside 0
set outside 0
set overflow_inside 0
set overflow_outside 0
set overflow 0
# The router writes the report only when some gcell is over capacity
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt r]
  set text [read $file]
  close $file
} else {
  puts "no congestion report: no gcell over capacity"
  set text ""
}
foreach line [split $text "\n"] {
  regexp {congestion:([0-9]+)} $line -> overflow
  if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
    if {$x2 * $dbu >= $low_x && $x1 * $dbu <= $high_x && $y1 * $dbu <= $high_y} {
      incr inside
      incr overflow_inside $overflow
    } else {
      incr outside
      incr overflow_outside $overflow
    }
  }
}
puts [format "FIGURE congestion_memory_row %d gcells over by %d tracks at x %.1f to %.1f um under y %.1f um" \
  $inside $overflow_inside [expr {$low_x / double($dbu)}] [expr {$high_x / double($dbu)}] [expr {$high_y / double($dbu)}]]
puts [format "FIGURE congestion_elsewhere %d gcells over by %d tracks" $outside $overflow_outside]

run_hook global_route
write_db $results/7_route.odb
