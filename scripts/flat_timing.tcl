# Flat timing of the top with its partitions

source [file dirname [info script]]/targets_common.tcl

set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

# Registers that a partition's ring_clk pin clocks, through its clock buffers and inverters
proc ring_registers {partition} {
  set found [dict create]
  set nets [get_nets $partition/ring_clk]
  if {[llength $nets] == 0} {
    error "no net $partition/ring_clk"
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            lappend next [get_nets -of_objects $out]
          }
        } else {
          dict set found [get_full_name $cell] 1
        }
      }
    }
    set nets $next
  }
  return $found
}

# Why a driver lacks parasitics: unloaded; abutted (a top input whose loads are all partition pins);
# boundary (a partition's driver whose net leaves by one of the partition's pins for a top port alone); or other
proc unannotated_kind {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "cannot find the driver $name"
    }
    set net [get_nets -of_objects $pin]
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return unloaded
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $port] == 1} {
    if {[llength $loads] == 0} {
      return unloaded
    }
    foreach load $loads {
      if {![regexp {^u_bank[0-3]/} [get_full_name $load]]} {
        return other
      }
    }
    return abutted
  }
  set net_name [get_full_name $net]
  if {[regexp {^(u_bank[0-3])/([^/]+)$} $net_name -> partition local] && [llength [get_pins -quiet $net_name]] == 1} {
    # Only a net that leaves the partition for a top port alone, with no load outside the partition
    foreach load $loads {
      if {![string match $partition/* [get_full_name $load]]} {
        return other
      }
    }
    return boundary
  }
  if {[llength $loads] == 0} {
    return unloaded
  }
  return other
}

run_targets "flat timing" {
  set corner [need TARGET_CORNER]
  set mode [need TARGET_MODE]
  set top_netlist [need_file TARGET_TOP_NETLIST]
  set top_spef [need_file TARGET_TOP_SPEF]
  set partition_netlist [need_file TARGET_PARTITION_NETLIST]
  set partition_spef [need_file TARGET_PARTITION_SPEF]
  set sdc_path [need_file TARGET_SDC]

  # Link the top over the partition's own netlist, so that no timing model stands in
  puts "loading mode $mode at corner $corner"
  read_corner_libraries $corner
  puts "reading $partition_netlist"
  read_verilog $partition_netlist
  puts "reading $top_netlist"
  read_verilog $top_netlist
  link_design wmb_top
  foreach partition $partitions {
    set inside [llength [get_cells $partition/*]]
    if {$inside == 0} {
      error "$partition is linked without its netlist"
    }
    puts "$partition: $inside cells"
  }

  # Annotate the top, then each partition by its instance
  puts "reading $top_spef"
  read_spef $top_spef
  foreach partition $partitions {
    puts "reading $partition_spef for $partition"
    read_spef -path $partition $partition_spef
  }

  set ::clock_tree_built 1
  puts "reading $sdc_path"
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]

  # The partition's own crossings: its constraints of both modes bound each path between its core and
  # ring registers with set_max_delay 833 -ignore_clock_latency and cut its hold check (crossing section of
  # the partition's SDC), since every such path ends at a synchronizer or is captured under a
  # synchronized handshake. At the top both domains of a partition can run on one clock (the same shift
  # phase in shift mode), so the exception names the registers of each side, found by tracing the
  # partition's ring_clk pin through its clock buffers.
  foreach partition $partitions {
    set ring [ring_registers $partition]
    set core {}
    foreach register [all_registers] {
      set name [get_full_name $register]
      if {[string match $partition/* $name] && ![dict exists $ring $name]} {
        lappend core $register
      }
    }
    set ring_cells [get_cells [dict keys $ring]]
    if {[llength $ring_cells] == 0 || [llength $core] == 0} {
      error "$partition: [llength $ring_cells] ring and [llength $core] core registers found"
    }
    puts "$partition: [llength $ring_cells] ring registers, [llength $core] core registers and memories"
    set_max_delay 833 -ignore_clock_latency -from $ring_cells -to $core
    set_max_delay 833 -ignore_clock_latency -from $core -to $ring_cells
    set_false_path -hold -from $ring_cells -to $core
    set_false_path -hold -from $core -to $ring_cells
  }

  # Every driver with a load must carry parasitics, or the SPEF does not belong to the netlist. Three
  # kinds are counted apart: outputs that drive no pin (unread adder and memory outputs, unread inputs);
  # and, on nets that cross a partition's edge, where each level's SPEF holds its own side, a top input
  # that meets a partition's pin by abutment and drives no cell of the top, where the top has no wire, and a partition driver whose net
  # leaves by such a pin. Any other driver without parasitics, in part or in whole, fails the run.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set sections [regexp -all -inline {Found\s+(\d+)\s+(unannotated|partially unannotated) drivers} $annotation]
  if {[llength $sections] != 6} {
    error "cannot read the parasitic annotation report"
  }
  set expected [expr {[lindex $sections 1] + [lindex $sections 4]}]
  set kinds [dict create unloaded 0 abutted 0 boundary 0 other 0]
  set others {}
  set listed 0
  set loads_listed 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }

    # Count a partly annotated driver's loads without parasitics, which stand indented below it
    if {[string match "  *" $line]} {
      incr loads_listed
      continue
    }
    incr listed
    set kind [unannotated_kind $name]
    dict incr kinds $kind
    if {$kind eq "other"} {
      lappend others $name
    }
  }
  if {$listed != $expected} {
    error "the annotation report lists $listed of its $expected drivers without full parasitics"
  }
  figure flat_unannotated_drivers_${mode}_$corner [lindex $sections 1]
  figure flat_partly_annotated_drivers_${mode}_$corner [lindex $sections 4]
  figure flat_unannotated_loads_${mode}_$corner $loads_listed
  dict for {kind count} $kinds {
    figure flat_unannotated_${kind}_${mode}_$corner $count
  }
  if {[dict get $kinds other] > 0} {
    verdict 0 "parasitics $mode $corner" "[dict get $kinds other] loaded drivers without full parasitics, such as [lrange $others 0 4]"
  }

  # Report setup and hold
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path in mode $mode at corner $corner"
    }
    # Take the name now: the next search frees these paths
    set worst_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    figure flat_${mode}_${corner}_${check}_wns_ps [format %.1f $wns]
    figure flat_${mode}_${corner}_${check}_tns_ps [format %.1f $tns]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    figure flat_${mode}_${corner}_${check}_failing_ends $failing
    foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "  %s %.1f ps %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    verdict [expr {$wns >= 0}] "flat $check $mode $corner" [format "WNS %.1f ps, TNS %.1f ps, worst end %s" \
      $wns $tns $worst_end]
  }
}
