# Top level pins

# Place each data-array pin on the north edge, straight over the partition pin that it joins
set die [$block getDieArea]
set placed 0
foreach name $partitions {
  set inst [$block findInst $name]
  set index [string range $name end end]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "$partition_pin_prefix*" $pin]} {
      continue
    }
    set port "da${index}_[string range $pin [string length $partition_pin_prefix] end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port for $name/$pin"
    }
    set box [$iterm getBBox]
    if {[$box yMax] != [$die yMax]} {
      error "$name/$pin is not on the die's north edge"
    }
    place_pin -pin_name $port -layer $pin_layer -force_to_die_boundary \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
      -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    incr placed
  }
}
puts "pins: $placed data-array pins over the partitions"

# Put the clock ports in the gap at the middle of the memory row, so that their trunks run north through it
# and cross no memory
set clock_x [expr {[$die xMax] / 2.0 / $dbu}]
foreach port $clock_ports offset {-0.24 0.24} {
  place_pin -pin_name $port -layer $pin_layer -force_to_die_boundary -location [list [expr {$clock_x + $offset}] 0.0] \
    -pin_size {0.024 0.084}
}

# Keep the NoC pins in the middle of the south edge
set middle [expr {[$die xMax] / 2.0 / $dbu}]
set noc {}
set scan_pins {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match da* $name] || $name in $clock_ports} {
    continue
  }
  set is_middle 0
  foreach pattern $middle_pins {
    if {[string match $pattern $name]} {
      set is_middle 1
    }
  }
  if {$is_middle} {
    lappend noc $name
  } else {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $noc -region [format "bottom:%.3f-%.3f" \
  [expr {$middle - $middle_width / 2}] [expr {$middle + $middle_width / 2}]]
puts "pins: [llength $noc] NoC pins in the middle [format %.1f $middle_width] um of the south edge"

# Keep pins from under the memories, whose wires would otherwise run along the edge to a channel
set pin_excludes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master_name} {
    set box [$inst getBBox]
    lappend pin_excludes -exclude [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

# Put each partition's chain ports under it, and every other pin on the south edge
set rest {}
foreach name $others {
  if {[regexp "^(${scan_port_in}|${scan_port_out})\\\[(\[0-9\]+)\\\]$" $name -> kind bit] &&
      $bit < [llength $partitions] * $scan_chain_width} {
    set box [[$block findInst [lindex $partitions [expr {$bit / $scan_chain_width}]]] getBBox]
    dict lappend scan_pins [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] $name
  } else {
    lappend rest $name
  }
}
# Spread the ports of the top's own chains of one clock along the south edge, one equal share each from
# west to east in the order of the chain numbers. The chains are cut into strips from west to east in the
# order of their ports, so each chain's ports then lie below its own strip, not all at one corner.
set die_west [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
dict for {clock numbers} $scan_chains {
  if {[llength $numbers] < 2} {
    continue
  }
  set share [expr {$die_width / [llength $numbers]}]
  set index 0
  foreach number [lsort -integer $numbers] {
    set names [list "${scan_port_in}\[$number\]" "${scan_port_out}\[$number\]"]
    dict lappend scan_pins [format "bottom:%.3f-%.3f" [expr {$die_west + $index * $share}] \
      [expr {$die_west + ($index + 1) * $share}]] {*}$names
    set kept {}
    foreach name $rest {
      if {$name ni $names} {
        lappend kept $name
      }
    }
    set rest $kept
    incr index
  }
}
dict for {region names} $scan_pins {
  set_io_pin_constraint -pin_names $names -region $region
}
set_io_pin_constraint -pin_names $rest -region bottom:*
puts "pins: [llength $rest] more on the south edge"
