# Shift clock slots of the partitions

source [file dirname [info script]]/targets_common.tcl

set slot_max_ps 150.0
set slot_pitch_ps 1000.0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set partition_clock_pins {clk ring_clk}

# Read a partition timing model's clock tree latency of one pin, as {early late} in ps
proc model_latency {path pin} {
  set file [open $path r]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ns"} {
    set scale 1000.0
  }
  if {![regexp -indices "\\mpin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    error "$path: no pin $pin"
  }
  set start [lindex $found 0]
  set next end
  if {[regexp -start [expr {$start + 1}] -indices {\n\s*(?:pin|bus)\s*\(} $text found]} {
    set next [expr {[lindex $found 0] - 1}]
  }
  set body [string range $text $start $next]
  set latency {}
  foreach kind {min max} {
    set values {}
    foreach group [split [regsub -all {timing\s*\(\s*\)} $body "\x01"] "\x01"] {
      if {![regexp "timing_type\\s*:\\s*\"?${kind}_clock_tree_path" $group]} {
        continue
      }
      foreach {- list} [regexp -all -inline {values\s*\(([^)]*)\)} $group] {
        foreach value [split [string map {\" "" \\ "" \n ""} $list] ","] {
          lappend values [expr {[string trim $value] * $scale}]
        }
      }
    }
    if {[llength $values] == 0} {
      error "$path: pin $pin has no ${kind}_clock_tree_path"
    }
    lappend latency [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }
  return $latency
}

# Follow a clock pin back through buffers and inverters, counting them
proc buffers_behind {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

run_targets "shift clock slots" {
  set corner [need TARGET_CORNER]
  set db_path [need_file TARGET_LAYOUT]
  set sdc_path [need_file TARGET_SDC]
  set model_path [need_file TARGET_PARTITION_LIB]

  # Load the top with its partition model of this corner alone
  puts "loading the top at corner $corner: $db_path"
  read_corner_libraries $corner
  read_liberty $model_path
  set block [read_layout $db_path]

  # Find the tree: the top's register clock pins are driven through buffers once it is built
  set registers 0
  set buffered 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    incr registers
    if {[buffers_behind $iterm] > 0} {
      incr buffered
    }
  }
  puts "clock tree: $buffered of $registers scan flops clocked through buffers"
  if {$registers == 0} {
    error "no scan flops in $db_path"
  }
  if {$buffered == 0} {
    error "no clock tree in $db_path"
  }

  set ::clock_tree_built 1
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]
  source [need FLOW_HOME]/platforms/asap7/setRC.tcl
  if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    puts "reading parasitics $::env(TARGET_SPEF)"
    read_spef [need_file TARGET_SPEF]
  } else {
    puts "estimating parasitics from the placement"
    set_wire_rc -clock -layer [need TARGET_CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
  }

  # Take the phase-0 edge as the mean arrival at the top's own registers
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  set spread_low ""
  set spread_high ""
  foreach pin [all_registers -rise_clock shift_clk0 -edge_triggered -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$master_name eq "fakeregfile_64x64" || $master_name eq "wmb_bank"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    set spread_low [expr {$spread_low eq "" ? $late : min($spread_low, $late)}]
    set spread_high [expr {$spread_high eq "" ? $late : max($spread_high, $late)}]
    incr count
  }
  if {$count == 0} {
    error "no register of the top is clocked by shift_clk0"
  }
  set reference_early [expr {$early_sum / $count}]
  set reference_late [expr {$late_sum / $count}]
  figure slot_reference_${corner}_ps [format %.1f $reference_late] \
    [format "(late mean of %d registers, %.1f to %.1f)" $count $spread_low $spread_high]

  # Place each partition's edge: arrival at its clock pins plus its own tree's latency
  set worst 0.0
  set index 0
  foreach partition $partitions {
    foreach pin_name $partition_clock_pins {
      set pin [get_pins $partition/$pin_name]
      if {[llength $pin] != 1} {
        error "no pin $partition/$pin_name"
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$clocks ne [list shift_clk$index]} {
        error "$partition/$pin_name is clocked by '$clocks', not shift_clk$index"
      }
      lassign [model_latency $model_path $pin_name] inside_early inside_late
      if {$inside_late <= 0} {
        error "no clock tree in the partition model $model_path: $pin_name has no latency"
      }
      set early [expr {[get_property $pin arrival_min_rise] + $inside_early}]
      set late [expr {[get_property $pin arrival_max_rise] + $inside_late}]
      set slot [expr {$index * $slot_pitch_ps}]
      set error_early [expr {$early - $reference_early - $slot}]
      set error_late [expr {$late - $reference_late - $slot}]
      set error [expr {abs($error_early) > abs($error_late) ? $error_early : $error_late}]
      set worst [expr {max($worst, abs($error))}]
      figure slot_error_${partition}_${pin_name}_${corner}_ps [format %.1f $error] \
        [format "(pin %.1f, inside %.1f to %.1f)" [get_property $pin arrival_max_rise] $inside_early $inside_late]
      verdict [expr {abs($error) <= $slot_max_ps}] "slot $partition/$pin_name $corner" \
        [format "%.1f ps from its slot at %.0f ps (at most %.0f)" $error $slot $slot_max_ps]
    }
    incr index
  }
  figure slot_error_max_${corner}_ps [format %.1f $worst]
}
