# Partition power grid

source $::env(FLOW_DIR)/load.tcl

proc strap_options {strap} {
  return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
                -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
}

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and straps of the core, with the supply pins on the top strap layer
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the memories' M4 supply stripes with M5 straps
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $macro_master_name -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 {*}[strap_options $sram_strap]
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# Find the strap layer's supply straps, merged into groups
set layer [[ord::get_db_tech] findLayer $keepout_layer]
set spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box isVia] == 0 && [$box getDX] > [$box getDY]} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set spans [lsort -integer -index 0 $spans]
set pair_spacing [expr {round([dict get $m6_strap spacing] * $dbu)}]
set groups {}
foreach span $spans {
  lassign $span low high
  if {[llength $groups] > 0 && $low <= [lindex $groups end 1] + $pair_spacing} {
    lset groups end 1 [expr {max($high, [lindex $groups end 1])}]
  } else {
    lappend groups [list $low $high]
  }
}

# Count the tracks over the die and those to keep free
set die [$block getDieArea]
set track_ys [[$block findTrackGrid $layer] getGridY]
set tracks_total [llength $track_ys]
set tracks_needed [expr {int(ceil($tracks_total * $keepout_share))}]
set gaps [expr {[llength $groups] - 1}]
set per_gap [expr {int(ceil(double($tracks_needed) / $gaps))}]
set half_width [expr {[$layer getWidth] / 2}]
set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

# Keep a band of tracks free in the middle of each gap between strap groups
set kept 0
for {set index 0} {$index < $gaps} {incr index} {
  set low [expr {[lindex $groups $index 1] + $clearance}]
  set high [expr {[lindex $groups [expr {$index + 1}] 0] - $clearance}]
  set free {}
  foreach y $track_ys {
    if {$y - $half_width >= $low && $y + $half_width <= $high} {
      lappend free $y
    }
  }
  if {[llength $free] < $per_gap} {
    error "gap $index between $keepout_layer straps has [llength $free] free tracks, $per_gap needed"
  }
  set first [expr {([llength $free] - $per_gap) / 2}]
  set band [lrange $free $first [expr {$first + $per_gap - 1}]]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {[lindex $band 0] - $half_width}] \
    [$die xMax] [expr {[lindex $band end] + $half_width}]
  incr kept $per_gap
}
puts [format "keep-out: %d bands on %s, %d of %d tracks (%.1f%%)" $gaps $keepout_layer $kept $tracks_total \
  [expr {100.0 * $kept / $tracks_total}]]

run_hook grid
write_db $results/3_grid.odb
