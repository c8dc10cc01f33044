# Threshold voltage share and hold buffer area

source [file dirname [info script]]/targets_common.tcl

set slvt_max_pct 35.0
set hold_max_pct 8.0

run_targets "cell targets" {
  set level [need TARGET_LEVEL]
  set hold_pattern [need TARGET_HOLD_PATTERN]
  set block [read_layout [need_file TARGET_LAYOUT]]

  # Count the level's own cells by threshold voltage, and the hold repair's buffers
  puts "counting the cells of $level, hold buffers named $hold_pattern"
  set cells 0
  set cell_area 0.0
  set flavors {R 0 L 0 SL 0}
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "cell"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
      error "cell [$inst getName] is of $master_name, which is of no known threshold voltage"
    }
    dict incr flavors $flavor
    incr cells
    set area [area_um2 $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp -- $hold_pattern [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
      if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
        error "[$inst getName] matches the hold buffer names but is of $master_name"
      }
    }
  }
  if {$cells == 0} {
    error "the layout holds no standard cells"
  }

  dict for {flavor count} $flavors {
    figure cells_$flavor $count
  }
  set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
  figure cells $cells
  figure slvt_pct [format %.2f $slvt]
  verdict [expr {$slvt <= $slvt_max_pct}] slvt_pct [format "%.2f of %d instances (at most %.0f)" $slvt $cells $slvt_max_pct]

  # Fail on none found, because every layout of this kit needs hold buffers once it is repaired
  if {$hold_buffers == 0} {
    error "no cell is named like a hold buffer ($hold_pattern): the layout comes before hold repair, or the names differ"
  }
  set hold [expr {100.0 * $hold_area / $cell_area}]
  figure cell_area_um2 [format %.1f $cell_area]
  figure hold_buffers $hold_buffers
  figure hold_buffer_area_um2 [format %.2f $hold_area]
  figure hold_buffer_area_pct [format %.3f $hold]
  verdict [expr {$hold < $hold_max_pct}] hold_buffer_area_pct \
    [format "%.3f of the cell area, %d buffers (under %.0f)" $hold $hold_buffers $hold_max_pct]
}
