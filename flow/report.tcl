# Placement report

set reports $results/reports
if {[info exists report_stage]} {
  set reports $reports/$report_stage
}
file mkdir $reports

# Count area and utilization over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set die [$block getDieArea]
puts [format "FIGURE die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "FIGURE hold_buffer_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]

# Report setup at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "FIGURE wns_ps %.1f" $wns]
puts [format "FIGURE tns_ps %.1f" $tns]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# List the worst paths with their logic depth
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout slew cap} \
  -digits 1 > $reports/setup_paths.rpt
set summary [open $reports/setup_summary.tsv w]
puts $summary "slack_ps\tcells\tbuffers\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set cells_on_path 0
  set buffers 0
  set points [get_property $path points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells_on_path
      if {[string match {BUF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
      }
    }
  }
  puts $summary [format "%.1f\t%d\t%d\t%s\t%s" [get_property $path slack] $cells_on_path $buffers \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

# Find the data pins of the registers whose names match a pattern, scan inputs left out
proc register_pins {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match $pattern $name] && ![string match */SI $name] && ![string match */SE $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the input pins of every instance of a macro
proc macro_input_pins {master_name} {
  set pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $master_name} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $pins
}

# Report the worst path into each group of endpoints that the settings name, with its length and depth
if {[info exists report_paths_to]} {
  set out [open $reports/path_groups.tsv w]
  puts $out "group\tslack_ps\tcells\tbuffers\tdistance_um\tstart\tend"
  dict for {group selection} $report_paths_to {
    set pins [eval $selection]
    if {[llength $pins] == 0} {
      error "path group $group: no endpoints"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set cells_on_path 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr cells_on_path
        if {[string match {BUF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr buffers
        }
      }
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set distance 0.0
    if {![get_property $start is_port] && ![get_property $end is_port]} {
      lassign [[sta::sta_to_db_pin $start] getAvgXY] found start_x start_y
      lassign [[sta::sta_to_db_pin $end] getAvgXY] found end_x end_y
      set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
    }
    puts $out [format "%s\t%.1f\t%d\t%d\t%.1f\t%s\t%s" $group [get_property $path slack] $cells_on_path $buffers \
      $distance [get_full_name $start] [get_full_name $end]]
    puts [format "FIGURE path_%s slack %.1f ps, %d cells (%d buffers), %.1f um" $group [get_property $path slack] \
      $cells_on_path $buffers $distance]
    report_checks -to $pins -path_delay max -fields {fanout slew cap} -digits 1 >> $reports/path_groups.rpt
  }
  close $out
}

# Measure the scan enable tree
set loads 0
set buffers 0
set depth 0
set nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $nets] > 0} {
  incr depth
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  set nets $next
}
puts [format "FIGURE scan_enable_tree %d loads, %d buffers, %d levels" $loads $buffers $depth]
