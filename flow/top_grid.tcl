# Top level power grid

source $::env(FLOW_DIR)/load.tcl

proc strap_options {strap} {
  return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
                -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
}

# Keep the top's grid and wires off M6 over the partitions, and off the chip's M6 bands across the channels.
# The bands are the rows that the partition's abstract leaves open, widened by the layer's spacing, and they
# run from the west die edge to the east one. The keep-out comes before the grid, so no top strap lands there.
set keepout_layer [[ord::get_db_tech] findLayer $partition_keepout_layer]
set die [$block getDieArea]
set partition_y ""
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $keepout_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {$partition_y ne "" && [$box yMin] != $partition_y} {
    error "grid: the partitions do not stand in one row, so their bands do not line up"
  }
  set partition_y [$box yMin]
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set rows {}
foreach shape [$partition_master getObstructions] {
  if {[$shape getTechLayer] eq $keepout_layer} {
    lappend rows [list [$shape yMin] [$shape yMax]]
  }
}
set spacing [$keepout_layer getSpacing]
set low 0
set band_count 0
foreach row [concat [lsort -integer -index 0 $rows] [list [list [$partition_master getHeight] 0]]] {
  if {[lindex $row 0] > $low} {
    odb::dbObstruction_create $block $keepout_layer [$die xMin] [expr {$partition_y + $low - $spacing}] \
      [$die xMax] [expr {$partition_y + [lindex $row 0] + $spacing}]
    incr band_count
  }
  set low [expr {max($low, [lindex $row 1])}]
}
if {$band_count == 0} {
  error "grid: the partition's abstract leaves no $partition_keepout_layer band open"
}
puts "grid: $partition_keepout_layer kept free over [llength $partitions] partitions and $band_count bands across the die"

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre each mesh pair under a row or column of bumps, which start one offset in from the die's south-west corner
set core [$block getCoreArea]
set pair_offset [expr {$bump_offset - ($mesh_width + $mesh_spacing) / 2}]
set mesh_x [dict create width $mesh_width spacing $mesh_spacing pitch $bump_pitch \
  offset [expr {$pair_offset - [$core xMin] / double($dbu)}]]
# M8 carries no signal, so its pairs may repeat more often than the bump rows, every mesh_m8_pitch, with
# one pair still under each row of bumps
set m8_pitch [expr {[info exists mesh_m8_pitch] ? $mesh_m8_pitch : $bump_pitch}]
if {abs($bump_pitch / $m8_pitch - round($bump_pitch / $m8_pitch)) > 1e-6} {
  error "the M8 pitch $m8_pitch does not divide the bump pitch $bump_pitch"
}
set m8_offset [expr {fmod($pair_offset - [$core yMin] / double($dbu), $m8_pitch)}]
if {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $m8_pitch}]
}
set mesh_y [dict create width $mesh_width spacing $mesh_spacing pitch $m8_pitch offset $m8_offset]

# Build the rails and straps of the strip, M7 over the whole die, and the M8 and M9 mesh with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
# Put the M6 pairs on the partitions' own M6 supply rows, so that in the channels they stand between the bands
set m6_layer [[ord::get_db_tech] findLayer M6]
set partition_inst [$block findInst [lindex $partitions 0]]
set lowest ""
foreach iterm [$partition_inst getITerms] {
  if {[[$iterm getMTerm] getName] ne "VSS"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6_layer && [$box getDX] > [$box getDY]} {
        set y [expr {[$box yMin] + $partition_y}]
        if {$lowest eq "" || $y < $lowest} {
          set lowest $y
        }
      }
    }
  }
}
if {$lowest eq ""} {
  error "grid: the partition has no horizontal VSS pin on M6"
}
set m6_pitch [expr {round([dict get $m6_strap pitch] * $dbu)}]
set m6_width [expr {round([dict get $m6_strap width] * $dbu)}]
set m6_offset [expr {(($lowest + $m6_width / 2 - [$core yMin]) % $m6_pitch + $m6_pitch) % $m6_pitch / double($dbu)}]
puts [format "grid: M6 pairs from %.3f um, on the partitions' supply rows" [expr {[$core yMin] / double($dbu) + $m6_offset}]]
add_pdn_stripe -grid core -layer M6 -nets {VSS VDD} -width [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] -offset $m6_offset
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_options $mesh_y] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[strap_options $mesh_x] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6, V7 and V8 cuts wider than pdngen's default, which breaks the kit's via spacing rules
# (45 nm between V6 cuts and between V7 cuts, 57 nm between V8 cuts)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the partitions' M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [lindex $blocks 0] -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Cross the memories' M4 supply stripes with M5 straps
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $macro_master_name -halo [list $memory_grid_halo $memory_grid_halo]
add_pdn_stripe -grid memory -layer M5 {*}[strap_options $sram_strap]
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen


run_hook grid
write_db $results/3_grid.odb
