# Top level clock balancing

# Find the rising edge at a pin or port in one scene, as {early late} in ps
proc edge_arrival {object scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $object]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $object] in $scene"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read a partition model's clock tree latency behind one pin at a slew, as {early late} rise times in ps
proc model_latency {path pin slew} {
  if {![info exists ::model_text($path)]} {
    set file [open $path r]
    set ::model_text($path) [read $file]
    close $file
  }
  set text $::model_text($path)
  if {![regexp -indices "pin\\(\"$pin\"\\)" $text found]} {
    error "$path: no pin $pin"
  }
  set body [string range $text [lindex $found 0] end]
  regexp -indices {\n    pin\(} $body next
  set body [string range $body 0 [lindex $next 0]]
  set latency {}
  foreach kind {min max} {
    set values {}
    foreach group [lrange [split [string map {"timing()" "\x01"} $body] "\x01"] 1 end] {
      if {[string match "*timing_type : ${kind}_clock_tree_path*" $group] &&
          [regexp {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $group -> template list]} {
        set values [split $list ","]
      }
    }
    if {[llength $values] == 0 || ![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
      error "$path: pin $pin has no ${kind}_clock_tree_path rise table"
    }
    set slews [split $slews ","]
    set found [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set low [lindex $slews [expr {$index - 1}]]
      set high [lindex $slews $index]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set found [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
        break
      }
    }
    lappend latency $found
  }
  return $latency
}

# Find the edge at the top's own registers of a clock, mean of early and late over an even sample of them
proc register_arrival {clock mode corner {pattern *}} {
  set key [list $clock $mode $pattern]
  if {![info exists ::register_sample($key)]} {
    set_mode $mode
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] ni [list $::macro_master_name {*}$::blocks] && [string match $pattern [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set_mode func
    if {[llength $pins] == 0} {
      error "no register of $clock matches $pattern"
    }
    set step [expr {max(1, [llength $pins] / $::clock_sample_size)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend sample [lindex $pins $index]
    }
    set ::register_sample($key) $sample
  }
  set times {}
  foreach pin $::register_sample($key) {
    lappend times [midpoint [edge_arrival $pin ${mode}_$corner]]
  }
  return [mean $times]
}

# Find the edge at a partition's registers: its clock pin's arrival plus the model's own tree
proc partition_arrival {partition pin_name mode corner} {
  set pin [get_pins $partition/$pin_name]
  lassign [edge_arrival $pin ${mode}_$corner] early late
  set slew [get_property $pin slew_max_rise]
  lassign [model_latency $::env(BLOCK_VIEWS)/[lindex $::blocks 0]_$corner.lib $pin_name $slew] inside_early inside_late
  return [expr {($early + $inside_early + $late + $inside_late) / 2.0}]
}

# Take the latest of an error over the timing corners
proc latest {script} {
  set worst -1e9
  foreach corner $::timing_corners {
    set worst [expr {max($worst, [apply [list corner $script] $corner])}]
  }
  return $worst
}

proc midpoint {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

# Put delay cells in front of a clock load pin while the error that the script returns (ps, late
# positive) stays at or under 0 with one more cell; the error must rise with the delay
proc delay_clock_pin {label pin error_script} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set kept [$inst isDoNotTouch]
  set error [uplevel #0 $error_script]
  set cells 0
  set step $::clock_delay_step
  while {$error + $step <= 0 && $cells < $::clock_delay_max_cells} {
    # Free a kept wrapper cell for the insertion alone: the new cell goes on its input net
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $pin] \
      -buffer_name clock_delay -net_name clock_delay_net
    $inst setDoNotTouch $kept
    incr cells
    estimate_parasitics -placement
    set next [uplevel #0 $error_script]
    set step [expr {max(1.0, $next - $error)}]
    set error $next
  }
  if {$error + $step <= 0} {
    error "$label: still [format %.1f [expr {-$error}]] ps early after $cells delay cells"
  }
  puts [format "clock balance: %s, %d delay cells, %.1f ps from its aim" $label $cells $error]
  return $cells
}

# Clock the shift-clock divider from the clock port, ahead of the tree. Its phases then reach every
# register in shift mode some 500 ps sooner, which shortens the clock paths that derates act on. In
# functional mode the divider is held cleared and starts no timed path.
set port_net [[$block findBTerm $clock_port] getNet]
foreach inst [$block getInsts] {
  if {[string match $divider_registers [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $port_net
    puts "clock balance: [$inst getName] clocked from port $clock_port"
  }
}
# A buffer of its own stands between the port and the divider, so that the port meets buffers alone
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins -of_objects [get_cells $divider_registers] -filter "name==CLK"] \
  -buffer_name divider_clock_buffer -net_name divider_clock
puts "clock balance: divider clocked through a buffer at port $clock_port"

# Drive each forwarded shift clock's port from a buffer after its AND gate, so that no port meets the gate.
# The gate stays as it is; its keep mark is lifted only while the buffer goes in after it.
set index 0
foreach partition $partitions {
  set port [format $scan_clock_port $index]
  set gate [get_cells [format $scan_clock_gate $index]]
  unset_dont_touch $gate
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name scan_clock_out_buffer -net_name scan_clock_out
  set_dont_touch $gate
  incr index
}
estimate_parasitics -placement

set partition_count [llength $partitions]

# Delay each partition's clock pins, so that its registers see the edge at the mean clock arrival of the
# top's own registers, from which every port budget counts, the data-array ports' too. The partition leads
# the mean by the settings' margin at the latest corner, which splits the hold slack of the data-array
# ports, which no cell of the top can pad, between inputs and outputs.
foreach partition $partitions {
  foreach clock {clk ring_clk} {
    delay_clock_pin "$partition/$clock in func" $partition/$clock [list latest [format {
      expr {[partition_arrival %s %s func $corner] - [register_arrival %s func $corner] + %s}
    } $partition $clock $clock $partition_clock_lead]]
  }
}

# Measure each partition's shift edge from its slot: i ns after the phase-0 edge at the top's registers
proc slot_error {index pin_name corner} {
  set partition [lindex $::partitions $index]
  set top [register_arrival shift_clk0 shift $corner]
  return [expr {[partition_arrival $partition $pin_name shift $corner] - $top - 1000.0 * $index}]
}

# Find the latest partition edge after its slot, over both clock pins of every partition and the corners
proc latest_slot_error {} {
  set worst -1e9
  for {set index 0} {$index < [llength $::partitions]} {incr index} {
    foreach pin_name {clk ring_clk} {
      set worst [expr {max($worst, [latest "slot_error $index $pin_name \$corner"])}]
    }
  }
  return $worst
}

# Delay phase 0 at the shift input of the top's core clock mux until no partition is late on its slot.
# The shift inputs of the muxes carry only the phases, so the functional tree stays as it is.
set core_mux [dict get $clock_muxes core clk]
delay_clock_pin "$core_mux shift input" $core_mux/$clock_mux_shift_pin {expr {-[latest_slot_error]}}

# Bring the top's ring registers to its core registers on phase 0
set ring_mux [dict get $clock_muxes core ring_clk]
delay_clock_pin "$ring_mux shift input" $ring_mux/$clock_mux_shift_pin {latest {
  expr {[register_arrival shift_clk0 shift $corner $::ring_registers] - [register_arrival shift_clk0 shift $corner]}
}}

# Bring each partition's clock pins onto their slots
set index 0
foreach partition $partitions {
  foreach pin_name {clk ring_clk} {
    set mux [dict get $clock_muxes $partition $pin_name]
    delay_clock_pin "$mux shift input" $mux/$clock_mux_shift_pin [list latest "slot_error $index $pin_name \$corner"]
  }
  incr index
}

# Send each forwarded shift clock out with the edge at its partition's chain head and tail registers
set index 0
foreach partition $partitions {
  set gate [format $scan_clock_gate $index]
  set port [format $scan_clock_port $index]
  delay_clock_pin "$gate clock input" $gate/$scan_clock_gate_pin [list latest [format {
    expr {[midpoint [edge_arrival [get_ports {%s}] shift_$corner]] - [register_arrival shift_clk%d shift $corner {%s}]}
  } $port $index [format $scan_link_pattern $index]]]
  incr index
}

# Move each partition's clock pin edge to the largest worst hold slack of its data-array ports
if {[info exists array_hold_balance] && $array_hold_balance} {
  source $flow_dir/array_hold.tcl
  set array_hold_refresh {estimate_parasitics -placement}
  balance_array_hold
}

# Clock each memory ahead of the registers that write it, because its inputs need 50 ps of hold. Move
# the input of the memory's clock buffer up the tree, one buffer at a time, until the memory leads the
# registers by the settings' margin at every corner. The buffer moves with it to the side of the tree
# buffer that it joins, so that the long wire to the memory hangs on its own output: left beside the
# memory, it hung 6 to 10 tree levels of wire on the trunk nets and put the port registers of the NoC
# ingress 40 ps behind those of the response arbiter at SS.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master_name} {
    continue
  }
  set pin [get_pins [$inst getName]/[lindex $macro_clock_pins 0]]
  set buffer [[[lindex [$inst findITerm [lindex $macro_clock_pins 0]] 0] getNet] getFirstOutput]
  set buffer_input [[$buffer getInst] findITerm A]
  set lag_script [list latest [format {
    expr {[midpoint [edge_arrival [get_pins {%s}] func_$corner]] - [register_arrival clk func $corner] + %s}
  } [get_full_name $pin] $memory_clock_lead]]
  set moves 0
  set lag [eval $lag_script]
  while {$lag > 0} {
    set driver [[$buffer_input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $buffer_input disconnect
    $buffer_input connect $upper
    [$buffer getInst] setLocation {*}[[$driver getInst] getLocation]
    incr moves
    estimate_parasitics -placement
    set lag [eval $lag_script]
  }
  puts [format "clock balance: %s clocked %d buffers higher, %.1f ps behind its aim" [$inst getName] $moves $lag]
}

# Report the spread of each clock's registers on port paths about their mean, in functional mode at every
# timing corner, which sign-off holds to 5% of the period: the port budgets count from that mean
proc port_register_pins {clock} {
  set_mode func
  set registers [dict create]
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni [list $::macro_master_name {*}$::blocks]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set found [dict create]
  set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
      error "port register $name has no clock pin CLK"
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "no register of $clock on a port path"
  }
  return $pins
}

foreach clock $clock_ports {
  set port_pins [port_register_pins $clock]
  foreach corner $timing_corners {
    set times {}
    foreach pin $port_pins {
      lappend times [midpoint [edge_arrival $pin func_$corner]]
    }
    set centre [mean $times]
    puts [format "FIGURE port_register_spread %s %s %.1f to %+.1f ps about the mean of %.1f ps, %d registers" \
      $clock $corner [expr {[tcl::mathfunc::min {*}$times] - $centre}] [expr {[tcl::mathfunc::max {*}$times] - $centre}] \
      $centre [llength $times]]
  }
}

# Report the slots at every corner
foreach corner $timing_corners {
  for {set index 0} {$index < $partition_count} {incr index} {
    foreach pin_name {clk ring_clk} {
      puts [format "FIGURE slot_error %s/%s %s %.1f ps" [lindex $partitions $index] $pin_name $corner \
        [slot_error $index $pin_name $corner]]
    }
  }
}
