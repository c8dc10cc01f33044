# Top level floorplan

source $::env(FLOW_DIR)/load.tcl
source $flow_dir/memory_row.tcl

# Take the partition size from its abstract
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# Size the die for the partitions in a row and the strip below them. Each partition's origin stands on
# the step of the track grids, so that its tracks on every shared layer fall on the top's.
set places {}
set x 0.0
foreach name $partitions {
  lappend places $x
  set x [expr {ceil(($x + $partition_width + $partition_channel) / $partition_step_x - 1e-6) * $partition_step_x}]
}
set die_width [expr {[lindex $places end] + $partition_width}]
set strip [expr {ceil($strip_height / $partition_step_y - 1e-6) * $partition_step_y}]
set die_height [expr {$strip + $partition_height}]
puts [format "partitions %.3f x %.3f um, die %.3f x %.3f um, strip %.3f um" \
  $partition_width $partition_height $die_width $die_height $strip]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions flush with the north edge, bank 0 in the west
set previous ""
foreach name $partitions x $places {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($strip * $dbu)}]
  $inst setPlacementStatus FIRM
  set channel [expr {$previous eq "" ? 0.0 : $x - $previous - $partition_width}]
  puts [format "partition %s at %.3f %.3f, channel to the west %.3f um" $name $x $strip $channel]
  set previous $x
}

# Queue memories in a row at the centre of the strip's south edge. The western half faces its pins and
# channels west, the eastern half is mirrored to face east, so that no memory's wires cross another memory.
set memories [memories_by_slot $macro_slots]
set master [[lindex $memories 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {$memory_channel < $macro_pin_channel} {
  error "memory channels of $memory_channel um are under $macro_pin_channel um"
}
set half [expr {[llength $memories] / 2}]
set row_width [expr {[llength $memories] * ($width + $memory_channel) + $memory_middle_gap}]
set row_west [expr {($die_width - $row_width) / 2}]
set x $row_west
set y [expr {$core_margin + $memory_edge_gap}]
set index 0
foreach inst $memories {
  set side [expr {$index < $half ? "west" : "east"}]
  if {$side eq "west"} {
    set x [expr {$x + $memory_channel}]
  } elseif {$index == $half} {
    set x [expr {$x + $memory_middle_gap}]
  }
  lassign [place_memory $inst $x $y [lindex [dict keys $macro_slots] $index] $side] placed_x placed_y
  set x [expr {$x + $width + ($side eq "east" ? $memory_channel : 0)}]
  incr index
}
puts [format "memories: row from %.3f to %.3f um, wiring band of %.3f um above it" \
  $row_west [expr {$row_west + $row_width}] [expr {$strip - $placed_y - $height}]]

# Keep the placer out of the rows under the partitions' pin edge, where the buses turn into the pins.
# The blockage is soft, so that taps stand there and legalization may still use it.
set clearance [expr {round($partition_edge_clearance * $dbu)}]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
  $blockage setSoft
}

# Taps, with rows kept clear around partitions and memories
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
write_db $results/1_floorplan.odb
