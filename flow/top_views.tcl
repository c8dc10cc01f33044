# Top abstract, timing views, parasitics and constraints

# Leave the constraints to the views, which read a copy of their own
set skip_sdc 1
source $::env(FLOW_DIR)/load.tcl

set views $results/views
file mkdir $views
set view $::env(VIEW)
set die [$block getDieArea]
source $flow_dir/extract.tcl

if {$view eq "lef"} {
  # Read the partition's free M6 bands from its abstract, in the top's coordinates. The partitions stand in
  # one row, so each band runs across the die from its west edge to its east edge.
  set tech [ord::get_db_tech]
  set keepout [$tech findLayer $partition_keepout_layer]
  set bands {}
  set partition_y ""
  foreach name $partitions {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "R0"} {
      error "abstract: $name is placed [$inst getOrient]; the bands are read for R0 only"
    }
    if {$partition_y ne "" && [[$inst getBBox] yMin] != $partition_y} {
      error "abstract: $name does not stand in the row of the other partitions"
    }
    set partition_y [[$inst getBBox] yMin]
  }
  set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
  set rows {}
  foreach shape [$partition_master getObstructions] {
    if {[$shape getTechLayer] eq $keepout} {
      lappend rows [list [$shape yMin] [$shape yMax]]
    }
  }
  set low 0
  foreach row [concat [lsort -integer -index 0 $rows] [list [list [$partition_master getHeight] 0]]] {
    if {[lindex $row 0] > $low} {
      lappend bands [list [$die xMin] [expr {$partition_y + $low}] [$die xMax] [expr {$partition_y + [lindex $row 0]}]]
    }
    set low [expr {max($low, [lindex $row 1])}]
  }
  if {[llength $bands] == 0} {
    error "abstract: no free $partition_keepout_layer bands in the partition's abstract"
  }
  puts "abstract: [llength $bands] free $partition_keepout_layer bands over [llength $partitions] partitions"

  set band_height 0
  foreach band $bands {
    set band_height [expr {$band_height + [lindex $band 3] - [lindex $band 1]}]
  }

  # Pull the obstruction back from each band by the layer's spacing, so that a chip wire on a band's outer
  # track keeps the spacing from it. The partition's own metal stays well clear of its keep-out, and
  # make targets-m6-bands fails if any comes within the spacing of what the abstract frees.
  set spacing [$keepout getSpacing]
  set bands [lmap band $bands {
    lassign $band x0 y0 x1 y1
    list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]
  }]

  # Check that no top supply shape stands in what the abstract frees, straps, vias and cuts alike. Signal
  # wires are left to the band target, which reads them from the layout.
  set cut_layers [list [$keepout getLowerLayer] [$keepout getUpperLayer]]
  set crossings 0
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[$via getBottomLayer] eq $keepout || [$via getTopLayer] eq $keepout} {
            lappend shapes {*}[$shape getViaBoxes]
          }
        } elseif {[$shape getTechLayer] eq $keepout} {
          lappend shapes $shape
        }
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] ne $keepout && [$shape getTechLayer] ni $cut_layers} {
        continue
      }
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          incr crossings
          if {$crossings <= 10} {
            puts "abstract: [$net getName] [[$shape getTechLayer] getName] shape at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] stands in a band"
          }
        }
      }
    }
  }
  puts [format "FIGURE abstract_m6_bands crossed %d band_um %.3f free_share %.3f" $crossings \
    [expr {double($band_height) / $dbu}] [expr {double($band_height) / [$partition_master getHeight]}]]
  if {$crossings} {
    error "abstract: $crossings top shapes stand in the chip's $partition_keepout_layer bands"
  }

  # Make the supply pins the M9 straps under the bump columns and the M8 straps under the bump rows.
  # The grid leaves only stubs at the die's edges as pins, which a chip cannot land its bumps on.
  set pair_half [expr {($mesh_width + $mesh_spacing) / 2.0 * $dbu}]
  set bump_first [expr {$bump_offset * $dbu}]
  set bump_step [expr {$bump_pitch * $dbu}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M9"} {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 - [$die xMin]}]
        } elseif {$layer eq "M8"} {
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0 - [$die yMin]}]
        } else {
          continue
        }
        set bump [expr {round(($centre - $bump_first) / $bump_step)}]
        if {abs($centre - $bump_first - $bump * $bump_step) <= $pair_half + 1} {
          lappend straps $shape
        }
      }
    }
    if {[llength $straps] == 0} {
      error "abstract: no M8 or M9 strap of [$net getName] under the bumps"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set count [dict create M8 0 M9 0]
    foreach shape $straps {
      odb::dbBox_create $bpin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      dict incr count [[$shape getTechLayer] getName]
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: [$bterm getName] pins on [dict get $count M9] M9 and [dict get $count M8] M8 straps"
  }

  # Take out the top's own keep-out over the partitions, then obstruct the layer everywhere but in the bands
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $keepout} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set path $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $path

  # Cut the die into slabs at the bands' edges and obstruct what no band frees in each
  set edges [list [$die yMin] [$die yMax]]
  foreach band $bands {
    lappend edges [lindex $band 1] [lindex $band 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set free {}
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend free [list $x0 $x1]
      }
    }
    set left [$die xMin]
    foreach span [lsort -integer -index 0 $free] {
      if {[lindex $span 0] > $left} {
        lappend rects [list $left $low [lindex $span 0] $high]
      }
      set left [expr {max($left, [lindex $span 1])}]
    }
    if {$left < [$die xMax]} {
      lappend rects [list $left $low [$die xMax] $high]
    }
  }
  set text "    LAYER $partition_keepout_layer ;\n"
  foreach rect $rects {
    append text [format "     RECT  %s ;\n" [join [lmap value $rect {expr {double($value) / $dbu}}] " "]]
  }
  set file [open $path r]
  set lef [read $file]
  close $file
  set pattern "    LAYER $partition_keepout_layer ;\n     RECT \[^\n\]*\n"
  if {[regsub -all $pattern $lef $text lef] != 1} {
    error "abstract: expected one obstruction on $partition_keepout_layer"
  }
  set file [open $path w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: $path, $partition_keepout_layer obstructed by [llength $rects] rectangles"
} elseif {[dict exists $::env(MODE_SDCS) $view]} {
  # Write a mode's constraints as the layout resolves them, port budgets against its clock arrival
  set ::clock_tree_built 1
  set spef $views/$level.$view.spef
  extract_for_timing $spef
  read_sdc [dict get $::env(MODE_SDCS) $view]
  write_sdc -digits 4 $views/$level.$view.sdc
  file delete $spef
  puts "constraints: $views/$level.$view.sdc"
} else {
  # Time the top at one corner, with the partitions' models of that corner and without the driving cells
  # of the slow library, which the model would otherwise count into every arc
  set file [open $::env(SDC) r]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set model_sdc $results/model_$view.sdc
  set file [open $model_sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $file $line
    }
  }
  close $file
  set ::clock_tree_built 1
  set spef $views/${level}_$view.spef
  extract_for_timing $spef
  read_sdc $model_sdc
  extract_for_timing $spef
  puts "parasitics: $spef"

  set lib $views/${level}_$view.lib
  write_timing_model -library_name ${level}_$view $lib
  puts "timing model: $lib"

  # Count the model's arcs by port group; each interface group must have some
  set file [open $lib r]
  set port ""
  set arcs [dict create]
  set ports [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
      set group [lindex [split $port _] 0]
      dict incr ports $group
      dict incr arcs $group 0
    } elseif {$port ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      dict incr arcs $group
    }
  }
  close $file
  foreach group [lsort [dict keys $arcs]] {
    puts [format "FIGURE arcs_%s %s ports %d arcs %d" $view $group [dict get $ports $group] [dict get $arcs $group]]
  }
  set missing {}
  foreach group {noc da0 da1 da2 da3 ring scan} {
    if {![dict exists $arcs $group] || [dict get $arcs $group] == 0} {
      lappend missing $group
    }
  }
  if {[llength $missing]} {
    file rename -force $lib $lib.bad
    error "timing model: no arcs on the ports [join $missing {, }]"
  }
}
