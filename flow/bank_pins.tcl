# Partition pins by slot

# Expand a pin group of the settings to port names
proc group_ports {group} {
  set names {}
  if {[llength $group] == 3} {
    lassign $group bus first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  } else {
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $group || [string match "$group\\\[*\\\]" $name]} {
        lappend names $name
      }
    }
  }
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "pin group $group: no port $name"
    }
  }
  return $names
}

proc is_north {name} {
  foreach pattern $::north_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Give each slot's pins the stretch of both edges over its memory and pin channel
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set slot_names [dict keys $macro_slots]
set assigned {}
foreach slot $slot_names {
  set pattern [dict get $macro_slots $slot]
  set inst [lindex [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}] 0]
  set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  if {$slot eq [lindex $slot_names end]} {
    set east [expr {[$core xMax] / double($dbu)}]
  }
  set north {}
  set south {}
  foreach group [dict get $pin_slots $slot] {
    foreach name [group_ports $group] {
      if {[is_north $name]} {
        lappend north $name
      } else {
        lappend south $name
      }
      dict set assigned $name $slot
    }
  }
  set range [format "%.3f-%.3f" $west $east]
  if {[llength $north] > 0} {
    set_io_pin_constraint -pin_names $north -region top:$range
  }
  if {[llength $south] > 0} {
    set_io_pin_constraint -pin_names $south -region bottom:$range
  }
  puts "pins: slot $slot from $range um, [llength $north] north, [llength $south] south"
  set west $east
}

# Put the ports of each core chain under its strip of the core, west to east in chain order
set numbers [lindex [dict values $scan_chains] 0]
set strip [expr {([$core xMax] - [$core xMin]) / double($dbu) / [llength $numbers]}]
set index 0
foreach number $numbers {
  set low [expr {[$core xMin] / double($dbu) + $index * $strip}]
  set names [list "$scan_port_in\[$number\]" "$scan_port_out\[$number\]"]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $low [expr {$low + $strip}]]
  foreach name $names {
    dict set assigned $name chain
  }
  incr index
}

# Put every other signal pin on its edge
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $assigned $name]} {
    continue
  }
  if {[is_north $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
if {[llength $north] > 0} {
  set_io_pin_constraint -pin_names $north -region top:*
}
set_io_pin_constraint -pin_names $south -region bottom:*
puts "pins: [llength $north] more north, [llength $south] more south"
