# Top M6 band ECO

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

set tech [ord::get_db_tech]
set m6 [$tech findLayer $partition_keepout_layer]

# Partition footprints
set footprints {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Find the top's own M6 straps that run over a partition. The core grid lays them wherever the partition's
# abstract leaves M6 open, which is in the bands that the chip keeps for its buses.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach footprint $footprints {
        if {[overlaps $rect $footprint]} {
          lappend straps [list $swire $shape $rect]
          break
        }
      }
    }
  }
}
puts "m6 eco: [llength $straps] top M6 straps cross the partitions"
if {[llength $straps] == 0} {
  error "m6 eco: no top M6 strap over a partition; the start is not the layout this stage mends"
}

# Every strap must lie across the partitions' rows, so that cutting it at their edges leaves only channel pieces
foreach strap $straps {
  lassign [lindex $strap 2] x0 y0 x1 y1
  foreach footprint $footprints {
    if {$y0 < [lindex $footprint 1] || $y1 > [lindex $footprint 3]} {
      error "m6 eco: strap at y [expr {($y0 + $y1) / 2.0 / $dbu}] um leaves the partitions' rows"
    }
  }
}

# Find the cuts whose M6 plate stands on one of those straps. The cuts on the partitions' own M6 supply pins
# stay, so the M7 straps still land on them.
set removed_cuts [dict create]
set strap_rects [dict create]
foreach strap $straps {
  dict lappend strap_rects [lindex $strap 0] [lindex $strap 2]
}
dict for {swire rects} $strap_rects {
  foreach via_shape [$swire getWires] {
    if {![$via_shape isVia]} {
      continue
    }
    set via [$via_shape getTechVia]
    if {$via eq "NULL"} {
      set via [$via_shape getBlockVia]
    }
    if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} {
      continue
    }
    set inside 0
    set outline [list [$via_shape xMin] [$via_shape yMin] [$via_shape xMax] [$via_shape yMax]]
    foreach footprint $footprints {
      if {[overlaps $outline $footprint]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    foreach box [$via_shape getViaBoxes] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      set plate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach rect $rects {
        if {[overlaps $plate $rect]} {
          dict set removed_cuts $via_shape [$via getName]
        }
      }
    }
  }
}

# Count the cuts by kind, then remove them
set cut_kinds [dict create]
dict for {via_shape name} $removed_cuts {
  dict incr cut_kinds $name
}
dict for {name count} $cut_kinds {
  puts "m6 eco: removing $count cuts $name"
}
dict for {via_shape name} $removed_cuts {
  odb::dbSBox_destroy $via_shape
}

# Cut each strap at the partitions' edges and keep the pieces over the channels
set pieces 0
set removed_um 0.0
foreach strap $straps {
  lassign $strap swire shape rect
  lassign $rect x0 y0 x1 y1
  set width [expr {$y1 - $y0}]
  set type [$shape getWireShapeType]
  set spans [list [list $x0 $x1]]
  foreach footprint $footprints {
    lassign $footprint fx0 fy0 fx1 fy1
    set kept {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 <= $fx0 || $sx0 >= $fx1} {
        lappend kept $span
        continue
      }
      if {$sx0 < $fx0} {
        lappend kept [list $sx0 $fx0]
      }
      if {$sx1 > $fx1} {
        lappend kept [list $fx1 $sx1]
      }
    }
    set spans $kept
  }
  odb::dbSBox_destroy $shape
  set kept_um 0
  foreach span $spans {
    lassign $span sx0 sx1
    odb::dbSBox_create $swire $m6 $sx0 $y0 $sx1 $y1 $type
    set kept_um [expr {$kept_um + $sx1 - $sx0}]
    incr pieces
  }
  set removed_um [expr {$removed_um + double($x1 - $x0 - $kept_um) / $dbu}]
}
puts [format "FIGURE m6_eco straps_cut %d channel_pieces %d strap_um_removed %.1f cuts_removed %d" \
  [llength $straps] $pieces $removed_um [dict size $removed_cuts]]

# Check that no top wire is left on M6 over a partition
set left 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
        continue
      }
      foreach footprint $footprints {
        if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $footprint]} {
          incr left
        }
      }
    }
  }
}
if {$left} {
  error "m6 eco: $left top M6 wires still over a partition"
}

# Write the database, the layout and the netlist
write_db $results/13_m6_eco.odb
write_def $results/13_m6_eco.def
write_verilog -remove_cells $fill_cells $results/13_m6_eco.v

# Check the routing afresh
set reports $results/reports/m6_eco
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

# Time both modes at both corners on the extracted wires
source $flow_dir/extract.tcl
set spef $results/13_m6_eco.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout slew cap} > $reports/setup_$name.rpt
  report_checks -scenes $name -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {fanout slew cap} > $reports/hold_$name.rpt
}
