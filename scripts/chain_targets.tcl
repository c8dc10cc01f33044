# Scan chain lengths of both levels

source [file dirname [info script]]/targets_common.tcl

set chain_max 650
set chain_planned 600
set partitions 4
set partition_chains 17

# Read a chain description into level, chains by number (clock, length, flops) and excluded registers
proc read_chains {path} {
  puts "reading $path"
  set file [open $path r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set description [dict create chains {} excluded {}]
  set header {}
  foreach line $lines {
    if {[catch {llength $line} words] || $words == 0} {
      error "$path: cannot parse '$line'"
    }
    switch -- [lindex $line 0] {
      level - chains - scan_cell {
        if {$words != 2} {
          error "$path: cannot parse '$line'"
        }
        dict set header [lindex $line 0] [lindex $line 1]
      }
      chain {
        if {$words != 14 || ![string is integer -strict [lindex $line 1]]} {
          error "$path: cannot parse '$line'"
        }
        set fields [lrange $line 2 end]
        if {![string is integer -strict [dict get $fields length]]} {
          error "$path: cannot parse '$line'"
        }
        dict set description chains [lindex $line 1] [dict create clock [dict get $fields clock] \
          length [dict get $fields length] flops {}]
      }
      flop {
        lassign $line - number position name
        if {$words != 5 || ![dict exists $description chains $number]} {
          error "$path: cannot parse '$line'"
        }
        set flops [dict get $description chains $number flops]
        if {$position != [llength $flops]} {
          error "$path: flop $name stands at $position of chain $number, after [llength $flops] flops"
        }
        dict set description chains $number flops [linsert $flops end $name]
      }
      excluded {
        if {$words != 4} {
          error "$path: cannot parse '$line'"
        }
        dict lappend description excluded [lindex $line 1]
      }
      default {
        error "$path: cannot parse '$line'"
      }
    }
  }

  # Hold the header and the flop lists to the chain lines
  foreach key {level chains} {
    if {![dict exists $header $key]} {
      error "$path: no $key line"
    }
  }
  dict set description level [dict get $header level]
  set listed [dict size [dict get $description chains]]
  if {$listed == 0 || $listed != [dict get $header chains]} {
    error "$path: the header gives [dict get $header chains] chains, the file lists $listed"
  }
  dict for {number chain} [dict get $description chains] {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      error "$path: chain $number gives length [dict get $chain length] and lists [llength [dict get $chain flops]] flops"
    }
  }
  return $description
}

# Judge one chain, and print its line
proc judge_chain {level number clock length {note ""}} {
  set text [format "%s chain %d on %s: %d flops%s" $level $number $clock $length $note]
  if {$length > $::chain_planned && $length <= $::chain_max} {
    append text ", over the planned $::chain_planned"
  }
  verdict [expr {$length > 0 && $length <= $::chain_max}] chain_length "$text (at most $::chain_max)"
  return $length
}

run_targets "chain targets" {
  set level [need TARGET_LEVEL]
  set partition [read_chains [need_file TARGET_PARTITION_CHAINS]]
  if {[dict get $partition level] ne "wmb_bank"} {
    error "the partition's chain description is of [dict get $partition level]"
  }

  if {$level eq "wmb_bank"} {
    # Count each partition chain alone
    set longest 0
    foreach number [lsort -integer [dict keys [dict get $partition chains]]] {
      set chain [dict get $partition chains $number]
      set longest [expr {max($longest, [judge_chain wmb_bank $number [dict get $chain clock] [dict get $chain length]])}]
    }
    figure chains_wmb_bank [dict size [dict get $partition chains]]
    figure chain_max_wmb_bank $longest
  } elseif {$level eq "wmb_top"} {
    if {[dict size [dict get $partition chains]] != $partition_chains} {
      error "the partition has [dict size [dict get $partition chains]] chains, the top links $partition_chains"
    }
    set top [read_chains [need_file TARGET_TOP_CHAINS]]
    if {[dict get $top level] ne "wmb_top"} {
      error "the top's chain description is of [dict get $top level]"
    }

    # Count the top's own chains
    set longest 0
    foreach number [lsort -integer [dict keys [dict get $top chains]]] {
      set chain [dict get $top chains $number]
      set longest [expr {max($longest, [judge_chain wmb_top $number [dict get $chain clock] [dict get $chain length]])}]
    }
    figure chain_max_wmb_top_own $longest

    # Count each partition chain with its head and tail register in the top
    puts "finding the head and tail registers of the partition chains"
    set ends {}
    foreach name [dict get $top excluded] {
      if {[regexp {u_bank([0-9]+)_scan_link\.(head|tail)_(core\[([0-9]+)\]|ring)} $name -> bank end kind bit]} {
        set chain [expr {$kind eq "ring" ? $partition_chains - 1 : $bit}]
        dict lappend ends "$bank $chain" $end
      }
    }
    set longest 0
    for {set bank 0} {$bank < $partitions} {incr bank} {
      foreach number [lsort -integer [dict keys [dict get $partition chains]]] {
        set chain [dict get $partition chains $number]
        set found [expr {[dict exists $ends "$bank $number"] ? [lsort [dict get $ends "$bank $number"]] : {}}]
        if {$found ne {head tail}} {
          error "partition chain $number of u_bank$bank has '$found' as its end registers in the top, not one head and one tail"
        }
        set length [expr {[dict get $chain length] + 2}]
        set longest [expr {max($longest, [judge_chain wmb_top [expr {$partition_chains * $bank + $number}] \
          [dict get $chain clock] $length " (u_bank$bank chain $number with head and tail)"])}]
      }
    }
    figure chains_wmb_top [expr {[dict size [dict get $top chains]] + $partitions * $partition_chains}]
    figure chain_max_wmb_top_partition $longest
  } else {
    error "no chain targets for level $level"
  }
}
