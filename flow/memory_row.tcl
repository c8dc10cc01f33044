# Memory row placement

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# Find the side of a memory that carries its signal pins
proc pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count / [$master getWidth]}]
  if {$middle < 0.1} {
    return west
  } elseif {$middle > 0.9} {
    return east
  }
  error "[$master getName]: signal pins are not on a vertical edge"
}

# List the memories in slot order, one for each slot pattern
proc memories_by_slot {slots} {
  set memories {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master_name} {
      lappend memories $inst
    }
  }
  set ordered {}
  dict for {slot pattern} $slots {
    set found [lmap inst $memories {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
      error "slot $slot: pattern $pattern matches [llength $found] memories"
    }
    lappend ordered [lindex $found 0]
  }
  if {[llength $ordered] != [llength $memories]} {
    error "[llength $memories] memories, [llength $ordered] slots"
  }
  return $ordered
}

# Place a memory with its lower left corner near x y, turned so that its pins face the given side
proc place_memory {inst x y slot {side west}} {
  lassign $::macro_grid x_step y_step
  set x [snap $x $x_step]
  set y [snap $y $y_step]
  set orient [expr {[pin_side [$inst getMaster]] eq $side ? "R0" : "MY"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "memory %-48s slot %-8s at %8.3f %8.3f %s" [$inst getName] $slot $x $y $orient]
  return [list $x $y]
}
