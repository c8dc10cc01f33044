# Flat timing of the top with its partitions

source [file dirname [info script]]/targets_common.tcl

set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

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

  # Every driven net must carry parasitics, or the SPEF does not belong to the netlist
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report"
  }
  figure flat_unannotated_drivers_${mode}_$corner $unannotated
  if {$unannotated > 0} {
    verdict 0 "parasitics $mode $corner" "$unannotated drivers without parasitics"
  }

  # Report setup and hold
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path in mode $mode at corner $corner"
    }
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    set worst_path [lindex $paths 0]
    figure flat_${mode}_${corner}_${check}_wns_ps [format %.1f $wns]
    figure flat_${mode}_${corner}_${check}_tns_ps [format %.1f $tns]
    verdict [expr {$wns >= 0}] "flat $check $mode $corner" [format "WNS %.1f ps, TNS %.1f ps, worst end %s" \
      $wns $tns [get_full_name [get_property $worst_path endpoint]]]
  }
}
