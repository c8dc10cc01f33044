# Floorplan and scan targets of a placed level

# Targets of each level
set targets {
  wmb_bank {
    utilization_pct {45 55}
    aspect_ratio {1.9 2.1}
    keepout_layer M6
    keepout_share 0.3333
    north_pins {da_*}
    memory_channel_um 10.0
    chains 17
    chain_clocks {clk 16 ring_clk 1}
    chain_max 650
  }
  wmb_top {
    north_pins {da0_* da1_* da2_* da3_*}
    middle_pins {noc_*}
    memory_channel_um 10.0
    partitions {u_bank0 u_bank1 u_bank2 u_bank3}
    partition_channel_um {0 12}
    chains 19
    chain_clocks {clk 18 ring_clk 1}
    chain_max 650
  }
}

set failures 0

proc figure {name value {note ""}} {
  puts [format "%-28s %s %s" $name $value $note]
}

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Source of a net behind buffers and inverters: the driving pin or port, and the inverters passed
proc net_source {net} {
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inverters]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inverters]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inverters
    } else {
      return [list $driver $inverters]
    }
  }
  return [list "" $inverters]
}

set status [catch {
  set level [need CHECK_LEVEL]
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set target [dict get $targets $level]
  set settings_path [need_file CHECK_SETTINGS]
  set limits_path [need_file CHECK_LIMITS]
  set def_path [need_file CHECK_DEF]
  set chains_path [need_file CHECK_CHAINS]
  puts "checking $level: $def_path"

  # Read the flow's settings apart from this script
  set settings [interp create]
  $settings eval [list source $settings_path]
  foreach name {max_routing_layer min_routing_layer scan_chains scan_max_length sync_first_stage scan_cell} {
    if {![$settings eval [list info exists $name]]} {
      error "settings $settings_path: $name is not set"
    }
  }

  # Routing layers against the level's limits
  set file [open $limits_path r]
  set limits [read $file]
  close $file
  if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]} {
    error "limits $limits_path: no top_layer under \[routing\]"
  }
  set low [$settings eval set min_routing_layer]
  set high [$settings eval set max_routing_layer]
  figure routing_layers "$low-$high" "(limit M1-$top_layer)"
  if {$high ne $top_layer || ![regexp {^M[1-9]$} $low] || [string range $low 1 end] > [string range $high 1 end]} {
    fail "routing layers $low-$high, the limit is M1-$top_layer"
  }

  # Chain settings against the targets
  set chain_numbers [concat {*}[dict values [$settings eval set scan_chains]]]
  figure chain_settings "[llength $chain_numbers] chains of at most [$settings eval set scan_max_length]"
  if {[llength $chain_numbers] != [dict get $target chains] || [$settings eval set scan_max_length] > [dict get $target chain_max]} {
    fail "settings give [llength $chain_numbers] chains of at most [$settings eval set scan_max_length] flops"
  }

  # Load the placed design
  set platform [need FLOW_HOME]/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists ::env(CHECK_BLOCK_LEFS)]} {
    foreach lef $::env(CHECK_BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $def_path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  figure die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]

  # Utilization and aspect ratio
  if {[dict exists $target utilization_pct]} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    lassign [dict get $target utilization_pct] least most
    figure utilization_pct [format "%.1f" $utilization] "(target $least to $most)"
    if {$utilization < $least || $utilization > $most} {
      fail "utilization [format %.1f $utilization]% is outside $least to $most%"
    }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    lassign [dict get $target aspect_ratio] least most
    figure aspect_ratio [format "%.2f" $ratio] "(target $least to $most)"
    if {$ratio < $least || $ratio > $most} {
      fail "width over height [format %.2f $ratio] is outside $least to $most"
    }
  }

  # Keep-out bands: full-width obstructions on the layer, clear of the supply straps
  if {[dict exists $target keepout_layer]} {
    set layer [[ord::get_db_tech] findLayer [dict get $target keepout_layer]]
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        fail "keep-out band at y [um [$box yMin]] does not span the die"
      }
      lappend bands [list [$box yMin] [$box yMax]]
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer || [$box isVia]} {
            continue
          }
          foreach band $bands {
            if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
              fail "keep-out band at y [um [lindex $band 0]] overlaps a $net_name strap"
            }
          }
        }
      }
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set kept 0
    foreach y $tracks {
      foreach band $bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
          incr kept
          break
        }
      }
    }
    set share [expr {double($kept) / [llength $tracks]}]
    figure keepout_tracks "$kept of [llength $tracks]" [format "(%.1f%% in %d bands, target %.1f%%)" \
      [expr {100 * $share}] [llength $bands] [expr {100 * [dict get $target keepout_share]}]]
    if {$share < [dict get $target keepout_share]} {
      fail "[format %.1f [expr {100 * $share}]]% of [$layer getName] tracks kept free"
    }
  }

  # Pin sides
  set north 0
  set south 0
  set middle_left [expr {[$die xMin] + [$die dx] / 3}]
  set middle_right [expr {[$die xMax] - [$die dx] / 3}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
      fail "pin $name is not placed"
      continue
    }
    set want south
    foreach pattern [dict get $target north_pins] {
      if {[string match $pattern $name]} {
        set want north
      }
    }
    if {$want eq "north" && [$box yMax] == [$die yMax]} {
      incr north
    } elseif {$want eq "south" && [$box yMin] == [$die yMin]} {
      incr south
    } else {
      fail "pin $name is not on the $want edge"
    }
    if {[dict exists $target middle_pins]} {
      foreach pattern [dict get $target middle_pins] {
        if {[string match $pattern $name] && ([$box xMin] < $middle_left || [$box xMax] > $middle_right)} {
          fail "pin $name is outside the middle third of its edge"
        }
      }
    }
  }
  figure pins "$north north, $south south"

  # Memories face a channel of rows with their pin edge
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} {
      continue
    }
    set box [$inst getBBox]
    set pins_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    set pins_x [expr {$pins_x / $count}]
    set side [expr {$pins_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]

    # Measure the gap to the next macro or the core edge on the pin side, over the memory's height
    set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
      } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
      }
    }
    set row_width 0
    foreach row_box $rows {
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        set low [expr {$side eq "west" ? $edge - $gap : $edge}]
        set high [expr {$side eq "west" ? $edge : $edge + $gap}]
        set row_width [expr {max($row_width, min([$row_box xMax], $high) - max([$row_box xMin], $low))}]
      }
    }
    figure "memory [$inst getName]" [format "%s, pins %s, channel %.2f um with rows %.2f um" \
      [$inst getOrient] $side [um $gap] [um $row_width]]
    if {[um $gap] < [dict get $target memory_channel_um] || [um $row_width] < [dict get $target memory_channel_um] / 2} {
      fail "memory [$inst getName] faces [format %.2f [um $gap]] um with its pins, under [dict get $target memory_channel_um] um of logic"
    }
  }

  # Partitions in a row along the north edge, bank 0 in the west
  if {[dict exists $target partitions]} {
    set previous ""
    foreach name [dict get $target partitions] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no partition $name"
        continue
      }
      set box [$inst getBBox]
      if {[$box yMax] != [$die yMax]} {
        fail "partition $name is not flush with the north edge"
      }
      if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        lassign [dict get $target partition_channel_um] least most
        figure "channel west of $name" [format "%.2f um" $channel] "(target $least to $most)"
        if {$channel < $least || $channel > $most} {
          fail "channel west of $name is [format %.2f $channel] um"
        }
      }
      set previous $box
    }
  }

  # Chain description, held to the targets and to the placed netlist
  set file [open $chains_path r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set chains {}
  set order {}
  set excluded 0
  set header {}
  foreach line $lines {
    if {[catch {llength $line} words] || $words == 0} {
      error "chains $chains_path: cannot parse '$line'"
    }
    switch -- [lindex $line 0] {
      level - scan_cell - chains {
        if {$words != 2} {
          error "chains $chains_path: cannot parse '$line'"
        }
        dict set header [lindex $line 0] [lindex $line 1]
      }
      chain {
        if {$words != 14} {
          error "chains $chains_path: cannot parse '$line'"
        }
        dict set chains [lindex $line 1] [dict create {*}[lrange $line 2 end]]
      }
      flop {
        if {$words != 5 || [lindex $line 4] ne ([lindex $line 2] % 2 ? "inverted" : "true")} {
          error "chains $chains_path: cannot parse '$line'"
        }
        dict lappend order [lindex $line 1] [lindex $line 3]
      }
      excluded {
        if {$words != 4} {
          error "chains $chains_path: cannot parse '$line'"
        }
        incr excluded
      }
      default {
        error "chains $chains_path: cannot parse '$line'"
      }
    }
  }
  foreach key {level scan_cell chains} {
    if {![dict exists $header $key]} {
      error "chains $chains_path: no $key line"
    }
  }
  if {[dict get $header level] ne $level} {
    fail "chain description is of [dict get $header level]"
  }
  set lengths [lmap number [lsort -integer [dict keys $chains]] {dict get $chains $number length}]
  figure chains "[dict size $chains] (target [dict get $target chains]), lengths $lengths" "(at most [dict get $target chain_max]), $excluded registers left out"
  if {[dict size $chains] != [dict get $target chains] || [dict get $header chains] != [dict size $chains]} {
    fail "[dict size $chains] chains, [dict get $target chains] wanted"
  }
  set per_clock {}
  set sync_patterns [$settings eval set sync_first_stage]
  set scan_cell [dict get $header scan_cell]
  set seen {}
  dict for {number chain} $chains {
    dict incr per_clock [dict get $chain clock]
    set flops [expr {[dict exists $order $number] ? [dict get $order $number] : {}}]
    if {[llength $flops] != [dict get $chain length]} {
      fail "chain $number lists [llength $flops] flops, length [dict get $chain length]"
    }
    if {[dict get $chain length] > [dict get $target chain_max]} {
      fail "chain $number has [dict get $chain length] flops"
    }
    foreach pattern $sync_patterns {
      if {[string match $pattern [lindex $flops end]]} {
        fail "chain $number ends on a synchronizer's first stage, [lindex $flops end]"
      }
    }

    # Follow the chain back through the netlist: each SI from the QN before it, the first from scan_in
    set previous [$block findBTerm [dict get $chain scan_in]]
    set inversions 0
    foreach name $flops {
      if {[dict exists $seen $name]} {
        fail "flop $name is in two chains"
      }
      dict set seen $name 1
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $scan_cell} {
        fail "chain $number: $name is not a scan flop"
        break
      }
      lassign [net_source [[$inst findITerm SI] getNet]] source passed
      if {$source ne $previous} {
        fail "chain $number: $name is not stitched to the flop before it"
        break
      }
      incr inversions [expr {$passed + 1}]
      set previous [$inst findITerm QN]
    }
    lassign [net_source [[$block findBTerm [dict get $chain scan_out]] getNet]] source passed
    incr inversions $passed
    if {$source ne $previous} {
      fail "chain $number: [dict get $chain scan_out] is not driven by the last flop"
    }
    if {$inversions % 2 != [dict get $chain inversions] % 2} {
      fail "chain $number inverts $inversions times, the description says [dict get $chain inversions]"
    }
  }
  dict for {clock count} [dict get $target chain_clocks] {
    set found [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
    if {$found != $count} {
      fail "$found chains on $clock, $count wanted"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} {
      incr scan_flops
      if {![dict exists $seen [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]]]} {
        fail "scan flop [$inst getName] is in no chain"
      }
    }
  }
  figure scan_flops $scan_flops
} message]

if {$status != 0} {
  puts "FAIL $message"
  exit 1
}
if {$failures > 0} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: pass"
exit 0
