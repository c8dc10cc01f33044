# Utilization and partition channels

source [file dirname [info script]]/targets_common.tcl

# The specification's 50% is a sizing target, so a band of 5 points either side passes
set utilization_band {45.0 55.0}
set channel_max_um 12.0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

run_targets "area targets" {
  set level [need TARGET_LEVEL]
  set block [read_layout [need_file TARGET_LAYOUT]]
  set dbu [$block getDbUnitsPerMicron]

  if {$level eq "wmb_bank"} {
    # Sum cells, taps and macros over the core
    puts "counting the instances of $level"
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used {cell 0.0 tap 0.0 macro 0.0}
    foreach inst [$block getInsts] {
      set kind [instance_kind $inst]
      if {[dict exists $used $kind]} {
        dict set used $kind [expr {[dict get $used $kind] + [area_um2 $inst]}]
      }
    }
    if {$core_area <= 0 || [dict get $used cell] == 0} {
      error "no core or no cells in the layout"
    }
    set utilization [expr {100.0 * ([dict get $used cell] + [dict get $used tap] + [dict get $used macro]) / $core_area}]
    figure core_area_um2 [format %.1f $core_area]
    figure cell_area_um2 [format %.1f [dict get $used cell]]
    figure tap_area_um2 [format %.1f [dict get $used tap]]
    figure macro_area_um2 [format %.1f [dict get $used macro]]
    figure utilization_pct [format %.2f $utilization]
    lassign $utilization_band least most
    verdict [expr {$utilization >= $least && $utilization <= $most}] utilization_pct \
      [format "%.2f (target 50, band %.0f to %.0f)" $utilization $least $most]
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
