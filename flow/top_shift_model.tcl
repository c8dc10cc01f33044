# Top shift-mode timing model

# Leave the constraints to the model, which reads a copy of its own
set skip_sdc 1
source $::env(FLOW_DIR)/load.tcl
source $flow_dir/extract.tcl

set views $results/views
file mkdir $views
set shift_sdc [dict get $::env(MODE_SDCS) shift]
set spef $results/shift_model_$corner.spef

# Give the worst slack of the paths found, or nothing. The paths of one search are freed at the next,
# so none may outlive this call.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Report the worst setup and hold slack of paths, or fail where there are none
proc report_slacks {name args} {
  set setup [worst_slack {*}$args -path_delay max]
  set hold [worst_slack {*}$args -path_delay min]
  if {$setup eq "" || $hold eq ""} {
    error "shift model: no timed path for $name"
  }
  puts [format "FIGURE shift_%s %s setup_slack_ps %.1f hold_slack_ps %.1f" $::corner $name $setup $hold]
}

if {[info exists ::env(SHIFT_REPORT)]} {
  # Time the scan ports against the forwarded clocks with the shift constraints as they stand
  puts "shift report: $level at $corner from $shift_sdc"
  set ::clock_tree_built 1
  extract_for_timing $spef
  read_sdc $shift_sdc
  extract_for_timing $spef
  file delete $spef
  for {set phase 0} {$phase < 4} {incr phase} {
    set chains {}
    for {set chain [expr {17 * $phase}]} {$chain < 17 * $phase + 17} {incr chain} {
      lappend chains $chain
    }
    if {$phase == 0} {
      for {set chain 68} {$chain < 87} {incr chain} {
        lappend chains $chain
      }
    }
    report_slacks scan_in_phase$phase -from [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
    report_slacks scan_out_phase$phase -to [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  }
  report_clock_latency -clocks [get_clocks shift_clk*]
  report_clock_properties
  exit
}
puts "shift model: $level at $corner from $shift_sdc"

# Find the divider, the one register that scan_mode reaches as data
set divider_inputs [get_pins -of_objects [get_cells u_test.divider_q*] -filter "direction == input"]
set divider_data {}
foreach pin $divider_inputs {
  if {![get_property $pin is_register_clock]} {
    lappend divider_data $pin
  }
}
if {[llength $divider_data] != 2} {
  error "shift model: expected the data pins of two divider flops, found [llength $divider_data]"
}

# Mark the pins that carry scan_mode to the divider
set toward_divider [dict create]
foreach pin [get_fanin -to $divider_data -trace_arcs all] {
  dict set toward_divider [get_full_name $pin] 1
}
set released {}
foreach pin [get_fanout -from [get_ports scan_mode] -trace_arcs all] {
  if {[dict exists $toward_divider [get_full_name $pin]]} {
    lappend released $pin
  }
}

# Find every other load of that path, where scan_mode keeps its shift-mode value
set_case_analysis 1 [get_ports scan_mode]
set held [dict create]
set nets [list [get_nets -of_objects [get_ports scan_mode]]]
foreach pin $released {
  if {[get_property $pin direction] eq "output"} {
    lappend nets [get_nets -of_objects $pin]
  }
}
foreach net $nets {
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $toward_divider $name]} {
      continue
    }
    with_output_to_variable text [list report_constant $load]
    if {![regexp -line {^\S+ ([01])$} [string trim $text] -> value]} {
      error "shift model: no constant at $name with scan_mode at 1"
    }
    if {[string match {*[\[\]\{\}\\ ]*} $name]} {
      error "shift model: cannot name $name in the constraints"
    }
    dict set held $name $value
  }
}
unset_case_analysis [get_ports scan_mode]
puts "shift model: scan_mode reaches the divider through [llength $released] pins and stays held at [dict size $held] others"

# Follow each phase from its buffer through the tree to the clock muxes
proc phase_mux_pins {pin inversions} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[phase_mux_pins $output [expr {$inversions + [string match INV* $master]}]]
    } elseif {[string match *_clk_mux.u_mux/B1 [get_full_name $load]]} {
      if {$inversions % 2} {
        error "shift model: [get_full_name $load] sees its phase inverted"
      }
      lappend found [get_full_name $load]
    }
  }
  return $found
}
set phase_pins [dict create]
for {set phase 0} {$phase < 4} {incr phase} {
  set pins [lsort [phase_mux_pins [get_pins u_test.u_phase${phase}_buffer.u_buf/Y] 0]]
  if {[llength $pins] == 0} {
    error "shift model: phase $phase reaches no clock mux"
  }
  dict set phase_pins $phase $pins
  puts "shift model: shift_clk$phase at [llength $pins] clock muxes"
}

# Copy the shift constraints for the model. Each edit must match its lines exactly.
set file [open $shift_sdc r]
set text [string map {"\\\n" " "} [read $file]]
close $file
set edits [dict create driving 0 scan_en 0 scan_mode 0 phases 0 forwarded 0 reference 0]
set lines [list "# Written by flow/top_shift_model.tcl from [file tail $shift_sdc], with the model edits at the end" ""]
foreach line [split $text "\n"] {
  set trimmed [string trim $line]
  if {[string match "set_driving_cell*" $trimmed]} {
    dict incr edits driving
    continue
  }
  if {$trimmed eq {set_case_analysis 1 [get_ports scan_en]}} {
    dict incr edits scan_en
    continue
  }
  if {$trimmed eq {set_case_analysis 1 [get_ports scan_mode]}} {
    dict incr edits scan_mode
    continue
  }
  if {[regexp {^(create_generated_clock -name shift_clk([0-3]) .*) \[get_pins u_test\.u_phase[0-3]_buffer\.u_buf/Y\]$} $trimmed -> head phase]} {
    dict incr edits phases
    lappend lines "$head \[get_pins {[dict get $phase_pins $phase]}\]"
    continue
  }
  if {[regexp {^create_generated_clock .*\[get_ports \{scan_clk_out\[[0-3]\]\}\]$} $trimmed]} {
    dict incr edits forwarded
    continue
  }
  if {[regsub {\[at_mean_arrival scan_clk_out\$phase\]} $line {[at_mean_arrival shift_clk$phase]} line]} {
    dict incr edits reference
  }
  lappend lines $line
}
if {$edits ne [dict create driving 1 scan_en 1 scan_mode 1 phases 4 forwarded 4 reference 1]} {
  error "shift model: the shift constraints no longer match the model's edits ($edits)"
}

lappend lines "" "# Model edits" ""
lappend lines "# Release scan_en and time it against clk, whose edges the divider turns into shift edges. The"
lappend lines "# shift constraints hold it at 1, which leaves the model no check on it. A delay of 0 counts from"
lappend lines "# the clk edge at the port, so each slack is the margin that the chip has on that side."
lappend lines {set_input_delay -clock clk -max 0 [get_ports scan_en]}
lappend lines {set_input_delay -clock clk -min 0 [get_ports scan_en]}
lappend lines ""
lappend lines "# Release scan_mode toward the divider alone, where it sets the clk edge of the first shift edge,"
lappend lines "# and hold it at its shift value on every other load. Those select the clocks, which must stay"
lappend lines "# static, and stop the SRAMs."
foreach {name value} $held {
  lappend lines "set_case_analysis $value \[get_pins {$name}\]"
}
lappend lines {set_input_delay -clock clk -max 0 [get_ports scan_mode]}
lappend lines {set_input_delay -clock clk -min 0 [get_ports scan_mode]}
lappend lines ""
lappend lines "# Time the forwarded clocks as outputs of clk, and the scan ports against the phases. The model"
lappend lines "# can carry no clock defined on its own port, and the timer starts no data path at a clock's"
lappend lines "# definition, so the phases above are defined at the clock muxes instead of their buffers. Their"
lappend lines "# registers see the same latency from clk, and the divider's output reaches scan_clk_out as data."
lappend lines {set_output_delay -clock clk -max 0 [get_ports {scan_clk_out[*]}]}
lappend lines {set_output_delay -clock clk -min 0 [get_ports {scan_clk_out[*]}]}

set model_sdc $results/shift_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file
puts "constraints: $model_sdc"

# Time the top with the partitions' models and the routed wires
set ::clock_tree_built 1
extract_for_timing $spef
read_sdc $model_sdc
extract_for_timing $spef

# Check that the held pins keep the clocks as in shift mode
set clk_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    incr clk_registers
  }
}
puts "FIGURE shift_model_$corner clk_registers $clk_registers"
if {$clk_registers != 2} {
  error "shift model: clk reaches $clk_registers registers, not the two of the divider"
}

# Time the released inputs and the forwarded clocks in the layout, for comparison with the model
report_slacks scan_en -from [get_ports scan_en]
report_slacks scan_mode -from [get_ports scan_mode]
report_slacks scan_clk_out -to [get_ports {scan_clk_out[*]}]
report_checks -from [get_ports {scan_en scan_mode}] -path_delay min_max -format end
report_checks -to [get_ports {scan_clk_out[*]}] -path_delay min_max -format end -group_path_count 4

set lib $views/${level}_shift_$corner.lib
write_timing_model -library_name ${level}_shift_$corner -cell_name $level $lib
file delete $spef
puts "timing model: $lib"

# Count the model's arcs by port group. Every scan group must have some.
set file [open $lib r]
set port ""
set arcs [dict create]
set ports [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
    set group [regsub {\[\d+\]$} $port ""]
    if {![string match scan_* $group]} {
      set group [lindex [split $port _] 0]
    }
    dict incr ports $group
    dict incr arcs $group 0
  } elseif {$port ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    dict incr arcs $group
  }
}
close $file
foreach group [lsort [dict keys $arcs]] {
  puts [format "FIGURE arcs_shift_%s %s ports %d arcs %d" $corner $group [dict get $ports $group] [dict get $arcs $group]]
}
set missing {}
foreach group {scan_in scan_out scan_clk_out scan_en scan_mode} {
  if {![dict exists $arcs $group] || [dict get $arcs $group] == 0} {
    lappend missing $group
  }
}
if {[llength $missing]} {
  file rename -force $lib $lib.bad
  error "shift model: no arcs on the ports [join $missing {, }]"
}
