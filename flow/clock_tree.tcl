# Clock tree

source $::env(FLOW_DIR)/load.tcl

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the driver of a clock net behind buffers and inverters, or the port
proc clock_leaf_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      return [list gate [[$driver getInst] getName]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none ""]
}

# Take the memory clock pins off the port net, so that the tree builder does not give them a macro tree of their own
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master_name} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "memory [$inst getName]: $pin is not connected"
    }
    lappend memory_clock_pins [list $iterm [$net getName] [clock_leaf_root $net]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_clock_pins] memory clock pins taken off their nets"

# Build the trees of both clocks, gated branches balanced against free ones
set clock_tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# List the leaf nets of the ungated tree of a port: driven by a tree buffer, loading register clock pins
proc free_leaf_nets {root} {
  set leaves {}
  foreach net [$::block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match $::scan_cell [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_leaf_root $net] eq $root} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y $registers]
    }
  }
  return $leaves
}

# Hang each memory's clock pins on a copy of the nearest leaf buffer of the register tree, driven from that
# buffer's input, so that the memory sees the registers' edge without loading their leaf. The copy stands
# beside the leaf buffer, because the short rows at a memory's corner drop over 5 mV under a clock buffer.
set leaves_by_port [dict create]
set memory_buffers [dict create]
foreach item $memory_clock_pins {
  lassign $item iterm net_name root
  if {![dict exists $leaves_by_port $net_name]} {
    dict set leaves_by_port $net_name [free_leaf_nets $root]
    if {[llength [dict get $leaves_by_port $net_name]] == 0} {
      error "clock tree: no free leaf net of $net_name"
    }
  }
  set inst [$iterm getInst]
  if {![dict exists $memory_buffers [$inst getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_by_port $net_name] {
      lassign $leaf net x y registers
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_buffer [$candidate getInst]
      }
    }
    set index [dict size $memory_buffers]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    dict set memory_buffers [$inst getName] $net
    puts [format "clock tree: %s clocked by %s, a copy of %s, whose driver is %.1f um away" [$inst getName] \
      [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  }
  $iterm connect [dict get $memory_buffers [$inst getName]]
}
detailed_placement

# Keep each memory's clock buffer on a row that spans the core, where the settings ask for it. A row that a
# memory's halo cuts ends at the halo, with rail vias on one side only: a clock buffer placed at that end
# drew its current along 3.4 um of rail to the nearest strap and dropped 6.9 mV (0.98% of VDD).
proc full_row_y {x y} {
  set core [$::block getCoreArea]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
      continue
    }
    if {$best eq "" || abs([$box yMin] - $y) < abs($best - $y)} {
      set best [$box yMin]
    }
  }
  return $best
}
proc on_full_row {inst} {
  lassign [$inst getLocation] x y
  return [expr {[full_row_y $x $y] == $y}]
}
if {[info exists memory_buffer_full_rows] && $memory_buffer_full_rows} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    dict for {name net} $memory_buffers {
      set buffer [[$net getFirstOutput] getInst]
      if {[on_full_row $buffer]} {
        continue
      }
      lassign [$buffer getLocation] x y
      set row_y [full_row_y $x $y]
      $buffer setLocation $x [expr {$row_y + ($row_y > $y ? 1 : -1) * $pass * [[$buffer getMaster] getHeight]}]
      puts [format "clock tree: %s moved from a cut row at y %.3f to a full row near y %.3f" [$buffer getName] \
        [expr {$y / double($dbu)}] [expr {$row_y / double($dbu)}]]
      incr moved
    }
    if {$moved == 0} {
      break
    }
    detailed_placement
  }
  dict for {name net} $memory_buffers {
    set buffer [[$net getFirstOutput] getInst]
    if {![on_full_row $buffer]} {
      error "clock tree: [$buffer getName] is still on a row that a memory's halo cuts"
    }
  }
}
check_placement

# Report the trees
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

run_hook clock_tree
write_db $results/7_cts.odb
