# Utilization and partition channels

source [file dirname [info script]]/targets_common.tcl

# The specification's 50% is the utilization that the partition's outline was sized for, at placement.
# The outline can only change by whole steps (two rows in height, one site in width), so the placed
# partition passes within one such step of 50% (doc/signoff_scripts.rst, Utilization and channels).
set utilization_target 50.0
set height_step_rows 2
set channel_max_um 12.0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

run_targets "area targets" {
  set level [need TARGET_LEVEL]
  set block [read_layout [need_file TARGET_LAYOUT]]
  set dbu [$block getDbUnitsPerMicron]

  if {$level eq "wmb_bank"} {
    set stage [need TARGET_STAGE]
    set list_path [need TARGET_PLACED_LIST]

    # Sum cells, taps and macros over the core
    puts "counting the instances of $level, $stage"
    set core [$block getCoreArea]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set core_area [expr {$core_width * $core_height}]
    set used {cell 0.0 tap 0.0 macro 0.0}
    set cells [dict create]
    foreach inst [$block getInsts] {
      set kind [instance_kind $inst]
      if {[dict exists $used $kind]} {
        set area [area_um2 $inst]
        dict set used $kind [expr {[dict get $used $kind] + $area}]
        if {$kind eq "cell"} {
          dict set cells [$inst getName] $area
        }
      }
    }
    if {$core_area <= 0 || [dict get $used cell] == 0} {
      error "no core or no cells in the layout"
    }
    set utilization [expr {100.0 * ([dict get $used cell] + [dict get $used tap] + [dict get $used macro]) / $core_area}]

    if {$stage eq "placed"} {
      # One outline step: the rows' height and the site's width, read from the rows
      set rows [$block getRows]
      if {[llength $rows] == 0} {
        error "the layout has no rows"
      }
      set site [[lindex $rows 0] getSite]
      set row_height [expr {double([$site getHeight]) / $dbu}]
      set site_width [expr {double([$site getWidth]) / $dbu}]
      set height_step [expr {$height_step_rows * $row_height}]
      set tolerance [expr {$utilization_target * (1.0 - ($core_width * $core_height) \
        / (($core_width + $site_width) * ($core_height + $height_step)))}]
      figure placed_core_um [format "%.3f x %.3f" $core_width $core_height]
      figure placed_core_area_um2 [format %.1f $core_area]
      figure placed_cell_area_um2 [format %.1f [dict get $used cell]]
      figure placed_tap_area_um2 [format %.1f [dict get $used tap]]
      figure placed_macro_area_um2 [format %.1f [dict get $used macro]]
      figure outline_step_um [format "%.3f x %.3f" $site_width $height_step]
      figure utilization_tolerance_pct [format %.3f $tolerance]
      figure utilization_pct [format %.2f $utilization]
      verdict [expr {abs($utilization - $utilization_target) <= $tolerance}] utilization_pct \
        [format "%.2f at placement (target %.0f, within %.3f: one outline step of %.3f x %.3f um)" \
        $utilization $utilization_target $tolerance $site_width $height_step]

      # Keep the placed cells for the final layout's account
      set file [open $list_path w]
      puts $file [format "utilization %.4f" $utilization]
      dict for {name area} $cells {
        puts $file [list $name $area]
      }
      close $file
    } elseif {$stage eq "final"} {
      # Read the placed cells, then sort what the final layout added or resized
      if {![file readable $list_path]} {
        error "cannot read the placed cells $list_path"
      }
      set file [open $list_path r]
      set placed_utilization ""
      set placed [dict create]
      foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
          continue
        }
        if {[llength $line] != 2} {
          error "unparsed line in $list_path: $line"
        }
        lassign $line name area
        if {$name eq "utilization"} {
          set placed_utilization $area
        } else {
          dict set placed $name $area
        }
      }
      close $file
      if {$placed_utilization eq "" || [dict size $placed] == 0} {
        error "$list_path holds no placed cells"
      }
      set added {clock_tree 0.0 hold_buffers 0.0 repair_and_other 0.0 resized 0.0 removed 0.0}
      set hold_pattern [need TARGET_HOLD_PATTERN]
      dict for {name area} $cells {
        if {[dict exists $placed $name]} {
          set kind resized
          set area [expr {$area - [dict get $placed $name]}]
        } elseif {[regexp $hold_pattern $name]} {
          set kind hold_buffers
        } else {
          set kind repair_and_other
          set inst [$block findInst $name]
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
              set kind clock_tree
            }
          }
        }
        dict set added $kind [expr {[dict get $added $kind] + $area}]
      }
      dict for {name area} $placed {
        if {![dict exists $cells $name]} {
          dict set added removed [expr {[dict get $added removed] - $area}]
        }
      }
      figure final_core_area_um2 [format %.1f $core_area]
      figure final_cell_area_um2 [format %.1f [dict get $used cell]]
      figure final_tap_area_um2 [format %.1f [dict get $used tap]]
      figure final_macro_area_um2 [format %.1f [dict get $used macro]]
      dict for {kind area} $added {
        figure added_${kind}_um2 [format %+.1f $area] "[format %+.2f [expr {100.0 * $area / $core_area}]] points"
      }
      figure utilization_placed_pct [format %.2f $placed_utilization]
      figure utilization_final_pct [format %.2f $utilization]
      puts [format "final utilization %.2f%%, placed %.2f%%: not judged, the target is the placed partition's" \
        $utilization $placed_utilization]
    } else {
      error "TARGET_STAGE is $stage, not placed or final"
    }
  } elseif {$level eq "wmb_top"} {
    # Measure the gap between neighbouring partitions, west to east
    puts "measuring the channels between [join $partitions {, }]"
    set boxes {}
    foreach name $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no partition $name in the layout"
      }
      if {[instance_kind $inst] ne "partition" || ![$inst isPlaced]} {
        error "$name is not a placed partition"
      }
      set box [$inst getBBox]
      lappend boxes [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set boxes [lsort -integer -index 1 $boxes]
    set widest 0.0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] west_name - west_right west_low west_high
      lassign [lindex $boxes $index] east_name east_left - east_low east_high
      if {$east_low >= $west_high || $west_low >= $east_high} {
        error "$west_name and $east_name do not face each other"
      }
      set width [expr {double($east_left - $west_right) / $dbu}]
      set widest [expr {max($widest, $width)}]
      figure channel_${west_name}_${east_name}_um [format %.3f $width]
      verdict [expr {$width >= 0 && $width <= $channel_max_um}] "channel $west_name-$east_name" \
        [format "%.3f um (at most %.1f)" $width $channel_max_um]
    }
    figure channel_max_um [format %.3f $widest]
  } else {
    error "no area targets for level $level"
  }
}
