# Scan chain stitching by location

source $::env(FLOW_DIR)/load.tcl

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow a clock pin back through buffers and gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set iterm ""
    dict for {pattern pin} $::clock_through {
      if {[string match $pattern $master_name]} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops up their west half and down their east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] {lindex $item 0}]
}

# Order one strip of flops. With scan_group_by_gate, the flops that share a clock net (one clock gate, or
# the ungated clock) follow each other, so that a chain crosses between gated branches of the tree once
# for each group in its strip rather than at every step, and those crossings are the only scan-in paths
# that see the skew between branches. The groups go from west to east by their mean x, each one
# serpentine, every second one reversed, so that a group ends near where the next begins.
proc strip_order {flops} {
  if {!$::scan_group_by_gate} {
    return [serpentine $flops]
  }
  set groups [dict create]
  foreach item $flops {
    dict lappend groups [lindex $item 3] $item
  }
  set by_mean {}
  dict for {key items} $groups {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 1]
    }
    lappend by_mean [list $key [expr {double($sum) / [llength $items]}]]
  }
  set order {}
  set reverse 0
  foreach entry [lsort -real -index 1 $by_mean] {
    set part [serpentine [dict get $groups [lindex $entry 0]]]
    if {$reverse} {
      set part [lreverse $part]
    }
    lappend order {*}$part
    set reverse [expr {!$reverse}]
  }
  incr ::scan_group_count [dict size $groups]
  return $order
}
set scan_group_count 0

# Find a port's net, made where the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Find a flop's output net, made where the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Move an output port from its tie cell to a new driver net
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Sort the scan flops by clock
set flops_by_clock [dict create]
foreach clock [dict keys $scan_chains] {
  dict set flops_by_clock $clock {}
}
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne $scan_cell} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops_by_clock $root [list $inst {*}[center $inst] [$clock_net getName]]
}

# Give every register that stays out of the chains its reason
foreach cell [all_registers -cells -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $scan_cell || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set reason ""
  dict for {pattern text} $scan_exclude {
    if {[string match $pattern [$inst getName]] || [string match $pattern $master_name]} {
      set reason $text
      break
    }
  }
  if {$reason eq ""} {
    error "register [$inst getName] ($master_name) is neither a scan flop nor excluded with a reason"
  }
  lappend left_out [list [$inst getName] $master_name $reason]
}

# Cut each clock's flops into strips from west to east, one chain each, in the order of the chains' input ports
set chains {}
dict for {clock numbers} $scan_chains {
  set by_port {}
  foreach number $numbers {
    lassign [[$block findBTerm "${scan_port_in}\[$number\]"] getFirstPinLocation] found x y
    lappend by_port [list $number $x]
  }
  set numbers [lmap item [lsort -integer -index 1 $by_port] {lindex $item 0}]
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set chain_count [llength $numbers]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $count / $chain_count}]
    set order [strip_order [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    # Keep a synchronizer's first stage off the end of a chain
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![matches_any [[lindex $order $position] getName] $sync_first_stage]} {
        break
      }
    }
    if {$position < 0} {
      error "chain [lindex $numbers $index] holds only synchronizer first stages"
    }
    if {$position != $last} {
      set tail [lindex $order $position]
      set order [linsert [lreplace $order $position $position] end $tail]
    }

    if {[llength $order] > $scan_max_length} {
      puts "WARNING: chain [lindex $numbers $index] has [llength $order] flops, over the limit of $scan_max_length"
    }
    dict set chains [lindex $numbers $index] [list $clock $order]
  }
}

# Stitch each chain from scan_in through each QN into the next SI, and the last QN out to scan_out
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock order
  set previous [port_net "${scan_port_in}\[$number\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "${scan_port_out}\[$number\]" $previous
  puts [format "scan: chain %2d on %-8s %4d flops, first %s, last %s" $number $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Write the chain description with the netlist's instance names. Each flop holds the bit shifted in at
# scan_in, inverted once for every flop before it, because the scan flop has only a QN output.
proc netlist_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}
set path $results/scan_chains.txt
set out [open $path w]
puts $out [list level $level]
puts $out [list scan_cell $scan_cell]
puts $out [list chains [dict size $chains]]
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock order
  set length [llength $order]
  puts $out [list chain $number clock $clock phase $scan_phase scan_in "${scan_port_in}\[$number\]" \
    scan_out "${scan_port_out}\[$number\]" length $length inversions $length]
}
foreach number [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst [lindex [dict get $chains $number] 1] {
    puts $out [list flop $number $position [netlist_name [$inst getName]] [expr {$position % 2 ? "inverted" : "true"}]]
    incr position
  }
}
foreach item $left_out {
  lassign $item name master_name reason
  puts $out [list excluded [netlist_name $name] $master_name $reason]
}
close $out
puts "scan: [dict size $chains] chains, [llength $left_out] registers left out, description in $path"
if {$scan_group_by_gate} {
  puts "scan: flops grouped by clock net, $scan_group_count groups in [dict size $chains] chains"
}

run_hook scan_stitch
write_db $results/5_stitch.odb
write_def $results/5_stitch.def
write_verilog $results/5_stitch.v
