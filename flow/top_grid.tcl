# Top level power grid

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
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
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

# Keep the top's wires off the M6 bands over the partitions, which the chip keeps for its own buses
set keepout_layer [[ord::get_db_tech] findLayer $partition_keepout_layer]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $keepout_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "grid: $partition_keepout_layer kept free of the top's wires over [llength $partitions] partitions"

run_hook grid
write_db $results/3_grid.odb
