# Partition floorplan

source $::env(FLOW_DIR)/load.tcl
source $flow_dir/memory_row.tcl

# Measure the area to place, with the flops counted as scan flops
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach pattern $scan_flops {
    if {[string match $pattern [$master getName]]} {
      set area $scan_area
      break
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "netlist: %d instances, cell area %.1f um2 with scan flops, macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

# Size the core for the target utilization, then add the taps it needs
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set row_height [um [$tap_master getHeight]]
set site_width [um [$tap_master getWidth]]
set placed_area [expr {$cell_area * $area_growth + $macro_area}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($placed_area + $taps * $tap_area) / $utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] [expr {2 * $row_height}]]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
}

# Keep a frozen core where the settings give one, and report the utilization it leaves
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  puts [format "frozen core: estimated utilization %.2f%% against the target %.0f%%" \
    [expr {100.0 * ($placed_area + $taps * $tap_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, target utilization %.2f, area growth %.3f" \
  $core_width $core_height $rows $die_width $die_height $utilization $area_growth]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the memories in one row across the middle, each with its pin channel to the west
set memories [memories_by_slot $macro_slots]
set master [[lindex $memories 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set count [llength $memories]
set gap [expr {($core_width - $count * $width) / ($count + 0.5)}]
if {$gap < $macro_pin_channel + 2 * $macro_halo} {
  error [format "pin channels of %.2f um are too narrow" $gap]
}
puts [format "memories: %d in a row, pin channels of %.2f um" $count $gap]
set y [expr {$core_margin + ($core_height - $height) / 2}]
set index 0
foreach inst $memories {
  place_memory $inst [expr {$core_margin + $gap + $index * ($width + $gap)}] $y [lindex [dict keys $macro_slots] $index]
  incr index
}

# Taps, with rows kept clear around the memories
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
write_db $results/1_floorplan.odb
