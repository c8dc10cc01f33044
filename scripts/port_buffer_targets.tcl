# Port buffers of the top

source [file dirname [info script]]/targets_common.tcl

set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

# Ports that never switch. The ingress reads the sector address alone (noc_req_addr[33:5]), so the
# byte offset within the sector has no load. A port passes as quiet only if it is listed here and the
# netlist shows it quiet too: an input with no pin, or an output with no driver or a tie cell's.
set quiet_ports {noc_req_addr[0] noc_req_addr[1] noc_req_addr[2] noc_req_addr[3] noc_req_addr[4]}

# Kind of the cell behind a leaf pin, from its Liberty function: buffer, inverter, constant or logic
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  set lib_pin [get_lib_pins [get_full_name $lib_cell]/[get_property $pin lib_pin_name]]
  if {[get_property $lib_pin function] in {0 1}} {
    return constant
  }
  return logic
}

proc describe_pins {pins} {
  set text {}
  foreach pin [lrange $pins 0 3] {
    lappend text "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
  }
  if {[llength $pins] > 4} {
    lappend text "[expr {[llength $pins] - 4}] more"
  }
  return [join $text ", "]
}

run_targets "port buffers" {
  set top_netlist [need_file TARGET_TOP_NETLIST]
  set partition_netlist [need_file TARGET_PARTITION_NETLIST]

  # Link the top over the partition's netlist, so that each partition pin leads to the cells behind it
  puts "loading the libraries of corner SS"
  read_corner_libraries SS
  puts "reading $partition_netlist"
  read_verilog $partition_netlist
  puts "reading $top_netlist"
  read_verilog $top_netlist
  link_design wmb_top
  foreach partition $partitions {
    if {[llength [get_cells $partition/*]] == 0} {
      error "$partition is linked without its netlist"
    }
  }

  # Judge every port by the leaf pins of its net. A data-array port (da<i>_*) must meet exactly one
  # pin, a buffer's inside u_bank<i>, and nothing else. Any other input may meet only the inputs of
  # buffers or inverters of the top (the clock ports their tree's root buffers), and any other output
  # exactly one pin, the output of such a cell of the top.
  set ports [get_ports *]
  puts "counting [llength $ports] ports of $top_netlist"
  set classes [dict create top_inputs 0 top_outputs 0 partition_inputs 0 partition_outputs 0]
  set inverted {}
  set shared {}
  set excluded {}
  set unbuffered {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      lappend unbuffered $name
      puts "  $name: direction $direction"
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    set pins {}
    if {[llength $net] > 0} {
      set pins [get_pins -quiet -of_objects $net]
    }
    set drivers {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }

    # Set quiet ports apart, listed ones alone
    set quiet 0
    if {$direction eq "input" && [llength $pins] == 0} {
      set quiet 1
    }
    if {$direction eq "output" && ([llength $drivers] == 0 || [pin_kind [lindex $drivers 0]] eq "constant")} {
      set quiet 1
    }
    if {$quiet && $name in $quiet_ports} {
      lappend excluded $name
      continue
    }
    if {$quiet} {
      lappend unbuffered $name
      puts "  $name: $direction, [expr {[llength $pins] ? "held by [describe_pins $pins]" : "meets no pin"}]"
      continue
    }

    # Data-array ports, through their partition's pin
    if {[regexp {^da([0-3])_} $name -> index]} {
      set pin [lindex $pins 0]
      if {[llength $pins] == 1 && [string match u_bank$index/* [get_full_name $pin]]
          && [get_property $pin direction] eq $direction && [pin_kind $pin] eq "buffer"} {
        dict incr classes partition_${direction}s
      } else {
        lappend unbuffered $name
        puts "  $name: $direction, [llength $pins] pins: [describe_pins $pins]"
      }
      continue
    }

    # Other ports, at a buffer or inverter of the top
    set good 1
    foreach pin $pins {
      if {[regexp {^u_bank[0-3]/} [get_full_name $pin]] || [get_property $pin direction] ne $direction
          || [pin_kind $pin] ni {buffer inverter}} {
        set good 0
      }
    }
    if {$direction eq "output" && [llength $pins] != 1} {
      set good 0
    }
    if {!$good} {
      lappend unbuffered $name
      puts "  $name: $direction, [llength $pins] pins: [describe_pins $pins]"
      continue
    }
    dict incr classes top_${direction}s
    if {"buffer" ni [lmap pin $pins {pin_kind $pin}]} {
      lappend inverted $name
    }
    if {[llength $pins] > 1} {
      lappend shared "$name ([llength $pins])"
    }
  }

  # Report each class, and check that every port falls in one
  dict for {class count} $classes {
    figure port_buffer_${class} $count
  }
  figure port_buffer_top_ports_at_inverters [llength $inverted]
  figure port_buffer_inputs_at_several_repeaters [llength $shared] [join $shared ", "]
  figure port_buffer_excluded [llength $excluded] [join $excluded " "]
  figure port_buffer_unbuffered [llength $unbuffered]
  set judged [expr {[tcl::mathop::+ {*}[dict values $classes]] + [llength $excluded] + [llength $unbuffered]}]
  if {$judged != [llength $ports]} {
    error "$judged of [llength $ports] ports judged"
  }
  set shown [lrange $unbuffered 0 19]
  if {[llength $unbuffered] > 20} {
    lappend shown "and [expr {[llength $unbuffered] - 20}] more"
  }
  set switching [expr {[llength $ports] - [llength $excluded]}]
  if {[llength $unbuffered] == 0} {
    verdict 1 "port buffers" "$switching switching ports buffered, [llength $excluded] quiet ports excluded"
  } else {
    verdict 0 "port buffers" "[llength $unbuffered] of $switching switching ports unbuffered: [join $shown { }]"
  }
}
