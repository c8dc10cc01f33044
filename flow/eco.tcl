# ECO on the routed database: the last slew, setup and hold misses, mended on the extracted routes with margins

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Setup margin, unless the level's settings give one. Sign-off's extraction read the first routed top
# 3.7 ps slower than the router's on its worst setup path, so the ECO leaves 10 ps in hand. Hold is
# repaired with no margin: at the top the worst hold ends are the data-array ports that join a partition
# pin by abutment, which no cell can pad, so a margin there only pads ends that meet. A level's hooks
# may keep hold repair to the ends that miss (late_hold_options).
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10.0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.0
}
# Buffer that the ECO gives a port which meets logic, and the cells that count as a port's repeater
if {![info exists port_buffer_cell]} {
  set port_buffer_cell BUFx4_ASAP7_75t_R
}
if {![info exists port_repeater_cells]} {
  set port_repeater_cells {BUF* HB* INV*}
}
# Longest wire, in um, that a delay cell used as a plain buffer may drive
if {![info exists eco_delay_cell_wire_um]} {
  set eco_delay_cell_wire_um 40.0
}
# Slew margin in percent of each limit. Sign-off read four pins of the first routed top up to 41 ps over
# the cells' 320 ps limit, where the router's own extraction saw none over.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 15
}

set reports $results/reports/eco
file mkdir $reports
source $flow_dir/extract.tcl
set spef $results/11_eco.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks

# Mend every pin and end within the margins, and route the changed nets again. The hook may set how far
# the repair goes.
run_hook eco_options
global_route -start_incremental

# Move each partition's clock edge again on the extracted routes: the routed tree of the top moves the mean
# clock arrival against the partitions' pins by some picoseconds, and no cell of the top can pad the
# data-array ports. The new delay cells are timed without wire values until the routes are extracted again.
if {[info exists array_hold_balance] && $array_hold_balance} {
  source $flow_dir/array_hold.tcl
  set array_hold_refresh {}
  balance_array_hold
}

# Setup repair may take the hold cells as plain buffers. On a long wire their edges are slow, and the
# router's timer reads them far faster than sign-off's: one HB1xp67 driving 96 um gave 361 ps at its
# loads in sign-off, against the cells' 320 ps limit. Swap each such cell that drives more wire than
# the limit for the buffer of its threshold voltage; timing repair below then sees the change.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc swap_long_delay_cells {} {
  set swapped 0
  if {[info exists ::hold_cells]} {
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^hold(_input|_pad)?[0-9]+$} [$inst getName]] || ![matches_any $master $::hold_cells]} {
        continue
      }
      set length 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
          set length [expr {[$wire getLength] / double($::dbu)}]
        }
      }
      if {$length > $::eco_delay_cell_wire_um} {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
          error "cannot tell the threshold voltage of $master"
        }
        replace_cell $inst BUFx2_ASAP7_75t_$vt
        incr swapped
      }
    }
  }
  return $swapped
}
puts "FIGURE eco_delay_cells_swapped [swap_long_delay_cells]"

# Give every port that meets logic a buffer of its own, placed at the port and kept from the repairs
# below, which time it. Repair may rebuild a port's buffer into the logic behind it, and sign-off then
# finds a port with no repeater; a partition pin counts as logic, since sign-off cannot see the buffer
# behind it. Ports on nets kept from repair (those that join a partition pin by abutment) are left out,
# and so are clock nets, which the clock stage buffers.
proc add_port_buffer {bterm} {
  set net [$bterm getNet]
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer_cell] $name]
  set new [odb::dbNet_create $::block ${name}_net]
  # The port keeps its net, and so its name; the cells on it move to the new net behind the buffer
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {$output ? $new : $net}]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect [expr {$output ? $net : $new}]
    }
  }
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $name
}
proc repair_design_rules {} {
  repair_design -slew_margin $::eco_slew_margin
  with_case_lifted {
    repair_design -slew_margin $::eco_slew_margin
  }
}

set port_buffers {}
if {$port_buffer_cell ne ""} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![matches_any [[[$iterm getInst] getMaster] getName] $port_repeater_cells]} {
        set logic 1
      }
    }
    # An output port's net carries its driver alone: a repeater that also feeds a cell of the block
    # (a chain's last flop whose output the logic reads, say) leaves the port without a buffer of its own
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
      set logic 1
    }
    if {$logic} {
      lappend port_buffers [add_port_buffer $bterm]
    }
  }
  global_connect
  estimate_parasitics -placement
}
puts "FIGURE eco_port_buffers [llength $port_buffers][expr {[llength $port_buffers] ? ": [join $port_buffers {, }]" : ""}]"

# Port buffers are kept from the repairs, so give each one on a path that misses the setup margin the
# fastest of the port buffer cells on its path. The input budgets count from the mean clock arrival, and a
# clock gate behind an input port sees the clock some 200 ps before the mean, so its enable path is short
# of time however little logic it holds. On the first 51.84 um top, sign-off read such a path 3.0 ps short
# where the router read +4.1 ps (it takes the budget's reference pin as a compromise over all corners, and
# its extraction differs): a port buffer of the next threshold voltage was not enough. A smaller buffer
# may be the faster one where the port's net is short, and the detailed placement below makes room for it.
if {![info exists port_buffer_fast_cells]} {
  set port_buffer_fast_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
}
proc port_buffer_slack {inst} {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  return [get_property $output slack_max]
}
proc speed_up_port_buffers {} {
  set swapped {}
  foreach inst [$::block getInsts] {
    if {![string match port_buffer_* [$inst getName]] || [port_buffer_slack $inst] >= $::eco_setup_margin} {
      continue
    }
    set original [[$inst getMaster] getName]
    set best $original
    set best_slack [port_buffer_slack $inst]
    $inst setDoNotTouch 0
    foreach master $::port_buffer_fast_cells {
      replace_cell $inst $master
      set slack [port_buffer_slack $inst]
      if {$slack > $best_slack + 0.05} {
        set best $master
        set best_slack $slack
      }
    }
    replace_cell $inst $best
    $inst setDoNotTouch 1
    if {$best ne $original} {
      lappend swapped [format "%s %s (%.1f ps)" [$inst getName] $best $best_slack]
    }
  }
  return $swapped
}

# The data-array ports join the partitions' pins by abutment, so no repair reaches their ends; the ECO's
# rounds count the other misses
proc abutted_end {path} {
  set name [get_full_name [get_property $path endpoint]]
  foreach pattern [list [string map {%d *} $::array_port_pattern] "u_bank*/$::partition_pin_prefix*"] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc count_misses {side {margin 0.0}} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_count 1 -slack_max $margin] {
    if {![abutted_end $path]} {
      incr count
    }
  }
  return $count
}

# Setup repair keeps the hold cells, so on a path that still misses the setup margin give each delay cell the
# next faster one where hold at its output keeps the hold margin in every mode and corner. A NoC request
# input that the clock stage had padded with six hold cells stayed 0.7 ps short of setup at SS in the
# router's timer after three rounds, with 27 ps of hold to spare at FF.
if {![info exists eco_delay_cell_steps]} {
  set eco_delay_cell_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
}
proc speed_up_delay_cells {} {
  set quicker {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
      continue
    }
    set step [lsearch -exact $::eco_delay_cell_steps $kind]
    if {$step < 0 || $step == [llength $::eco_delay_cell_steps] - 1} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup >= $::eco_setup_margin} {
      continue
    }
    set faster [lindex $::eco_delay_cell_steps [expr {$step + 1}]]_ASAP7_75t_$vt
    replace_cell $inst $faster
    if {[get_property $output slack_min] < $::eco_hold_margin || [get_property $output slack_max] <= $setup} {
      replace_cell $inst $master
    } else {
      lappend quicker [format "%s %s (%.1f ps)" [$inst getName] $faster [get_property $output slack_max]]
    }
  }
  return $quicker
}

# A clock gate whose enable comes from an input port sees the clock far ahead of the mean arrival that the
# input budgets count from, and timing repair has nothing left to take from a path of a port buffer and one
# gate. Where such an enable still misses the setup margin, delay the gate's own clock by one buffer on its
# clock pin, if hold on the enable has room for it (eco_gate_hold_room, ps). The registers under the gate
# move with it, so their outputs lose what the enable gains; the repairs below mend any hold that this
# takes away. On the first top stitched by clock gate, sign-off read the response port's output gate 1.5 ps
# short, with 190 ps of hold on its enable and 96 ps of setup on the outputs that the gate clocks.
if {![info exists eco_gate_clock_buffer]} {
  set eco_gate_clock_buffer ""
}
if {![info exists eco_gate_hold_room]} {
  set eco_gate_hold_room 50.0
}
if {![info exists clock_gate_cells]} {
  set clock_gate_cells {ICGx*_ASAP7_75t_*}
}
proc delay_gate_clocks {} {
  set delayed {}
  if {$::eco_gate_clock_buffer eq ""} {
    return $delayed
  }
  foreach inst [$::block getInsts] {
    if {![matches_any [[$inst getMaster] getName] $::clock_gate_cells]} {
      continue
    }
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    set setup [get_property $enable slack_max]
    if {$setup >= $::eco_setup_margin || [get_property $enable slack_min] < $::eco_gate_hold_room} {
      continue
    }
    # The gate is kept from the repairs; free it for the insertion alone
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $::eco_gate_clock_buffer -load_pins [get_pins $name/CLK] \
      -buffer_name gate_clock_delay -net_name gate_clock_delay
    $inst setDoNotTouch $kept
    lappend delayed [format "%s (enable %.1f ps)" $name $setup]
  }
  if {[llength $delayed]} {
    estimate_parasitics -placement
  }
  return $delayed
}
set delayed_gates [delay_gate_clocks]
puts "FIGURE eco_gate_clock_buffers [llength $delayed_gates][expr {[llength $delayed_gates] ? ": [join $delayed_gates {, }]" : ""}]"

# Hold repair works from its worst end, and at the top that is a data-array port, which no cell can pad: on
# the first top of the 50% outline the later rounds added no hold cell. Where a level names eco_pad_cell,
# pad each end that is not abutted and stays under its hold margin with that delay cell at its pin, if its
# setup slack has eco_pad_setup_room (ps) for it; the rounds then go on while such an end is left. An end
# whose path starts at an input port may need more (eco_input_hold_margin, ps), since the port budgets count
# from the register nearest the mean clock arrival, and with the partitions' registers in view that one
# lies elsewhere.
if {![info exists eco_pad_cell]} {
  set eco_pad_cell ""
}
if {![info exists eco_pad_setup_room]} {
  set eco_pad_setup_room 60.0
}
if {![info exists eco_input_hold_margin]} {
  set eco_input_hold_margin $eco_hold_margin
}
proc ends_to_pad {} {
  set ends {}
  if {$::eco_pad_cell eq ""} {
    return $ends
  }
  set widest [expr {max($::eco_hold_margin, $::eco_input_hold_margin)}]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_count 1 -slack_max $widest] {
    if {[abutted_end $path]} {
      continue
    }
    set slack [get_property $path slack]
    set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
    if {$slack >= ($from_port ? $::eco_input_hold_margin : $::eco_hold_margin)} {
      continue
    }
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[llength [get_ports -quiet $name]] > 0} {
      puts "hold pad: port $name left to repair ([format %.1f $slack] ps)"
      continue
    }
    set setup [get_property $end slack_max]
    if {$setup < $::eco_setup_margin + $::eco_pad_setup_room} {
      puts "hold pad: $name has [format %.1f $setup] ps of setup, too little for a delay cell"
      continue
    }
    lappend ends [list $end [format "%s (%.1f ps)" $name $slack]]
  }
  return $ends
}
proc pad_hold_ends {} {
  set padded {}
  set ends [ends_to_pad]
  foreach end $ends {
    insert_buffer -buffer_cell $::eco_pad_cell -load_pins [lindex $end 0] -buffer_name hold_pad -net_name hold_pad_net
    lappend padded [lindex $end 1]
  }
  if {[llength $ends]} {
    estimate_parasitics -placement
  }
  return $padded
}
proc count_hold_misses {} {
  return [expr {[count_misses min] + [llength [ends_to_pad]]}]
}

# Repair, route the changed nets and extract them again; a second round mends what the new wires moved
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
# Another round follows while an end has less setup slack than this (ps). The final stage's extraction of
# the filled layout read the top's NoC inputs 1.1 ps worse than the ECO's last round had.
if {![info exists eco_round_setup_margin]} {
  set eco_round_setup_margin 0.0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    set setup_misses [count_misses max $eco_round_setup_margin]
    set hold_misses [count_hold_misses]
    # Count slew misses with the case analysis lifted too: the first round repairs on placement estimates
    # around the new port buffers, under which the scan enable tree passed and its extracted wires did not
    set slew_misses [with_case_lifted {
      sta::max_slew_violation_count
    }]
    puts "ECO round $round: $setup_misses ends under the round setup margin, $hold_misses miss hold, $slew_misses pins miss slew"
    if {$setup_misses == 0 && $hold_misses == 0 && $slew_misses == 0} {
      break
    }
    global_route -start_incremental
  }
  set faster [speed_up_port_buffers]
  puts "FIGURE eco_round_${round}_port_buffers_faster [llength $faster][expr {[llength $faster] ? ": [join $faster {, }]" : ""}]"
  repair_design_rules
  repair_timing -setup -setup_margin $eco_setup_margin {*}$late_setup_options
  set quicker [speed_up_delay_cells]
  puts "FIGURE eco_round_${round}_delay_cells_faster [llength $quicker][expr {[llength $quicker] ? ": [join $quicker {, }]" : ""}]"
  repair_timing -hold -hold_margin $eco_hold_margin {*}$late_hold_options
  set padded [pad_hold_ends]
  puts "FIGURE eco_round_${round}_hold_pads [llength $padded][expr {[llength $padded] ? ": [join $padded {, }]" : ""}]"
  # Hold repair may size a buffer into a delay cell on a long wire, as on the scan enable tree, whose
  # pins sign-off then read up to 509 ps against the 320 ps limit; swap those back and mend slew again
  set swapped [swap_long_delay_cells]
  puts "FIGURE eco_round_${round}_delay_cells_swapped $swapped"
  if {$swapped > 0} {
    repair_design_rules
  }

  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1

  set violations 0
  if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt r]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  puts "FIGURE eco_route_violations $violations"
  if {$violations > 0} {
    error "the ECO's detailed route left $violations violations, see $reports/route_drc.rpt"
  }

  extract_for_timing $spef
  report_scene_slacks
}
check_placement

run_hook eco
write_db $results/11_eco.odb
