# Standalone check of the top's timing model

set model [file normalize $::env(CHECK_MODEL)]
set corner $::env(CHECK_CORNER)
set period $::env(CHECK_PERIOD)
set groups $::env(CHECK_ARCS)
set wrapper [file normalize $::env(CHECK_WRAPPER)]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock milliseconds]
set failures {}
puts "model check: [file tail $model] at $corner, clk period $period ps, arcs of $groups"

# Print the verdict and leave
proc finish {failures} {
  global model corner
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL model check [file tail $model] $corner: $failure"
    }
    exit 1
  }
  puts "PASS model check [file tail $model] $corner"
  exit 0
}

foreach path [list $model $wrapper] {
  if {![file readable $path]} {
    finish [list "missing $path"]
  }
}

# Read the kit's buffers of the corner, which drive the model's inputs
foreach path [glob -nocomplain $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*] {
  read_liberty $path
}
if {[llength [get_lib_cells */BUFx4_ASAP7_75t_R]] == 0} {
  finish [list "no BUFx4_ASAP7_75t_R in the kit's $corner libraries"]
}

# Read the model as a cell of the wrapper
if {[catch {read_liberty $model} message]} {
  finish [list "cannot read the model: [string range $message 0 200]"]
}
if {[llength [get_lib_cells */wmb_top]] == 0} {
  finish [list "the model holds no cell wmb_top"]
}
read_verilog $wrapper
if {[catch {link_design wmb_top_model_wrapper} message] || [llength [get_cells u_top]] != 1} {
  finish [list "cannot link the wrapper: [string range $message 0 200]"]
}
puts "model: [file size $model] bytes, [llength [get_pins u_top/*]] pins"

# Time the wrapper as a chip would, with its clock tree built. With an ideal clock the timer takes
# the model's own clock tree delay off every clock-to-output arc.
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::env(CHECK_RING_PERIOD)] && $::env(CHECK_RING_PERIOD) ne ""} {
  create_clock -name ring_clk -period $::env(CHECK_RING_PERIOD) [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
}
set_propagated_clock [all_clocks]
set inputs [get_ports {scan_mode scan_en scan_in*}]
set outputs [get_ports {scan_out* scan_clk_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 $outputs

# Give the worst slack of the paths found, or nothing. The timer frees the paths of one search at the
# next, so none may outlive this call.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Count the arcs from a clock pin at each pin of a group: setup and hold at an input, clock to
# output at an output
proc check_group {group} {
  global period model corner
  set pins [get_pins -quiet u_top/$group]
  if {[llength $pins] == 0} {
    return [list "no pin $group on the model"]
  }
  set clock_pins [get_pins {u_top/clk u_top/ring_clk}]
  set complete 0
  set missing {}
  foreach pin $pins {
    set roles {}
    foreach clock_pin $clock_pins {
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        lappend roles [$edge role]
      }
    }
    if {[get_property $pin direction] eq "input"} {
      set whole [expr {"setup" in $roles && "hold" in $roles}]
    } else {
      set whole [expr {"Reg Clk to Q" in $roles}]
    }
    if {$whole} {
      incr complete
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  puts [format "FIGURE model_arcs %s %s %s pins %d with_arcs %d" [file tail $model] $corner $group [llength $pins] $complete]
  if {[llength $missing]} {
    return [list "[llength $missing] of [llength $pins] $group pins lack their arcs ([lindex $missing 0])"]
  }

  # Time the group through its arcs from clk. With delays of 0 at the ports, the slacks give the window
  # around the clk edge.
  set ports [get_ports $group]
  if {[get_property [lindex $pins 0] direction] eq "input"} {
    set setup [worst_slack -from $ports -path_delay max]
    set hold [worst_slack -from $ports -path_delay min]
    if {$setup eq "" || $hold eq ""} {
      return [list "$group has arcs but no path timed on clk"]
    }
    set setup_ps [expr {$period - $setup}]
    set hold_ps [expr {-$hold}]
    puts [format "FIGURE model_timing %s %s %s setup_ps %.1f hold_ps %.1f" [file tail $model] $corner $group $setup_ps $hold_ps]
  } else {
    set late [worst_slack -to $ports -path_delay max]
    set early [worst_slack -to $ports -path_delay min]
    if {$late eq "" || $early eq ""} {
      return [list "$group has arcs but no path timed on clk"]
    }
    set max_ps [expr {$period - $late}]
    set min_ps $early
    puts [format "FIGURE model_timing %s %s %s clock_to_output_min_ps %.1f max_ps %.1f" [file tail $model] $corner $group $min_ps $max_ps]
  }
  return {}
}

foreach group $groups {
  if {[catch {check_group $group} result]} {
    lappend failures "$group stopped the check: [string range $result 0 200]"
  } else {
    lappend failures {*}$result
  }
}

puts [format "model check: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
finish $failures
