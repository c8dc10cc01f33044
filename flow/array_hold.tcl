# Data-array hold balance of the partitions' clock pins, for the clock stage and the ECO. The caller sets
# array_hold_refresh, the command that brings the wire values up to date after a cell is added or taken out.

# Half the spread between the early and late arrival of a clock's port reference pin in one scene, in ps.
# The port budgets count from the mean clock arrival, midway between early and late. For an output's hold
# the router takes its reference pin at the late arrival, and sign-off at the early one: on the first
# 51.84 um top the router read a data-array output 40 ps tighter than sign-off, and balanced each partition
# clock so late that sign-off found its inputs 1.6 ps short of hold at FF in shift mode. The balance counts
# an output's hold from the midpoint instead, and an input's as both timers do, from the early arrival.
proc reference_half_spread {scene clock} {
  set key $scene,$clock
  if {![info exists ::array_reference_spread($key)]} {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    set reference [at_mean_arrival $clock]
    set_mode [lindex [dict keys $::env(MODE_SDCS)] 0]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
      error "array hold: no reference pin for $clock in $scene"
    }
    set pin [lindex $reference [expr {$at + 1}]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "array hold: no rising edge of $clock at [get_full_name $pin] in $scene"
    }
    set ::array_reference_spread($key) [expr {($late - $early) / 2.0}]
    puts [format "array hold: %s reference in %s at %s, early %.1f ps, late %.1f ps" $clock $scene \
      [get_full_name $pin] $early $late]
  }
  return $::array_reference_spread($key)
}

# Worst hold slack of a partition's data-array paths over every scene: into its pins from the top's ports,
# and out of the top's ports from its pins, the outputs counted from the mean clock arrival. These ports
# join the partition's pins by abutment, so no cell of the top can pad them, and only the partition's clock
# edge moves their slack.
proc array_hold_slack {index} {
  set partition [lindex $::partitions $index]
  set inputs [get_pins -quiet $partition/$::partition_pin_prefix* -filter "direction == input"]
  set outputs [get_ports -quiet [format $::array_port_pattern $index] -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "array hold: no data-array inputs or outputs of $partition"
  }
  set worst 1e9
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path [find_timing_paths -scenes $name -path_delay min -to $inputs -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -scenes $name -path_delay min -to $outputs -group_path_count 1] {
      set clock [get_name [get_property $path endpoint_clock]]
      set worst [expr {min($worst, [get_property $path slack] + [reference_half_spread $name $clock])}]
    }
  }
  if {$worst == 1e9} {
    error "array hold: no timed hold path at the data-array ports of $partition"
  }
  return $worst
}

# The delay cell that drives a partition clock pin directly, or NULL
proc pin_delay_cell {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match clock_delay* [$inst getName]] || [[$inst getMaster] getName] ni $::clock_fine_cells} {
    return NULL
  }
  return $inst
}

proc add_pin_delay_cell {pin master} {
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name clock_delay -net_name clock_delay_net
  uplevel #0 $::array_hold_refresh
}

# Take out the delay cell in front of a partition clock pin, joining the pin to the cell's input net
proc remove_pin_delay_cell {iterm} {
  set inst [pin_delay_cell $iterm]
  set output_net [$iterm getNet]
  set input_net [[$inst findITerm A] getNet]
  if {[llength [$output_net getITerms]] != 2} {
    error "array hold: delay cell [$inst getName] drives more than the partition pin"
  }
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $iterm connect $input_net
  uplevel #0 $::array_hold_refresh
}

# Move each partition's clock pin edge, one delay cell at a time and then by the cell's threshold voltage,
# to the place where the worst hold slack of its data-array ports over every mode and corner is largest.
proc balance_array_hold {} {
  set index 0
  foreach partition $::partitions {
    set pin $partition/[lindex $::clock_fine_pins 0]
    set iterm [[$::block findInst $partition] findITerm [lindex $::clock_fine_pins 0]]
    set best [array_hold_slack $index]
    set start $best
    set moves {}
    # Later, one cell at a time
    set grew 0
    while {[llength $moves] < $::clock_delay_max_cells} {
      add_pin_delay_cell $pin [lindex $::clock_fine_cells 0]
      set slack [array_hold_slack $index]
      if {$slack > $best + 0.05} {
        set best $slack
        lappend moves +1
        set grew 1
      } else {
        remove_pin_delay_cell $iterm
        break
      }
    }
    # Earlier, one of the balance's own cells at a time
    while {!$grew && [pin_delay_cell $iterm] ne "NULL"} {
      set master [[[pin_delay_cell $iterm] getMaster] getName]
      remove_pin_delay_cell $iterm
      set slack [array_hold_slack $index]
      if {$slack > $best + 0.05} {
        set best $slack
        lappend moves -1
      } else {
        add_pin_delay_cell $pin $master
        set best [array_hold_slack $index]
        break
      }
    }
    # Finer: the last cell in another threshold voltage, or one such cell where there is none
    set cell [pin_delay_cell $iterm]
    if {$cell eq "NULL"} {
      set kept ""
      foreach master $::clock_fine_cells {
        add_pin_delay_cell $pin $master
        set slack [array_hold_slack $index]
        remove_pin_delay_cell $iterm
        if {$slack > $best + 0.05} {
          set best $slack
          set kept $master
        }
      }
      if {$kept ne ""} {
        add_pin_delay_cell $pin $kept
        set best [array_hold_slack $index]
        lappend moves "+1 $kept"
      }
    } else {
      set original [[$cell getMaster] getName]
      set kept $original
      foreach master $::clock_fine_cells {
        if {$master eq $original} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
        uplevel #0 $::array_hold_refresh
        set slack [array_hold_slack $index]
        if {$slack > $best + 0.05} {
          set best $slack
          set kept $master
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $kept]
      uplevel #0 $::array_hold_refresh
      set best [array_hold_slack $index]
      if {$kept ne $original} {
        lappend moves "last cell $kept"
      }
    }
    if {[llength $moves] == 0} {
      set moves none
    }
    puts [format "array hold: %s, worst data-array hold slack %.1f ps, was %.1f ps; moves: %s" \
      $partition $best $start [join $moves ", "]]
    incr index
  }
}
