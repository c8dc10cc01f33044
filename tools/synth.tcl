# Synthesis of one level

# Take the words as key and value pairs
set options [dict create vts {R L} entries "" blackbox "" threads 4 stages 0 effort medium]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {top files sdc out} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing word '$key'"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synthesis of $top into $out"

set_thread_count [dict get $options threads]

# Read the slow-corner libraries, the SRAM last since the first sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_names {R RVT L LVT SL SLVT}
foreach flavor [dict get $options vts] {
  set vt [dict get $vt_names $flavor]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Bar the platform's congested cells, flops that have no scan twin, and
# inferred scan flops and clock gates. DFFASRHQNx1 stays for the reset
# synchronizers, which are the only registers with an asynchronous clear and
# stay out of scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Keep registers by name and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read the sources listed in design order
set handle [open [dict get $options files]]
set files [split [string trim [read $handle]] "\n"]
close $handle
set rtl_options [list -top $top]
if {[dict get $options entries] ne ""} {
  lappend rtl_options -parameter ENTRIES=[dict get $options entries]
}
if {[dict get $options blackbox] ne ""} {
  lappend rtl_options -blackbox [dict get $options blackbox]
}
read_rtl {*}$rtl_options {*}$files

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Keep the clock cells that the wrappers place, also always-enabled gates
set clock_cells {}
foreach pattern {*.u_icg *.u_buf *.u_and *.u_mux *.u_select_inv} {
  lappend clock_cells {*}[get_cells -quiet $pattern]
}
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
puts "synthesis: [llength $clock_cells] clock cells kept"

# Build
if {[dict get $options stages]} {
  synthesize -effort [dict get $options effort] -stages $out/stages
} else {
  synthesize -effort [dict get $options effort]
}

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt

# Count cells by kind and threshold voltage
set cells 0
set flops 0
set macros 0
set area 0.0
set by_vt [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_* $master]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor
  dict incr by_vt $flavor
}
set slack [worst_slack -max]
set handle [open $out/summary.txt w]
puts $handle "top $top"
puts $handle "entries [expr {[dict get $options entries] eq "" ? "default" : [dict get $options entries]}]"
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle [format "area_um2 %.1f" $area]
foreach flavor {R L SL} {
  puts $handle [format "share_%s %.3f" $flavor [expr {double([dict get $by_vt $flavor]) / $cells}]]
}
puts $handle [format "worst_slack_ps %.1f" $slack]
close $handle
puts "synthesis: [join [split [string trim [read [set handle [open $out/summary.txt]]]] "\n"] {, }]"
close $handle
