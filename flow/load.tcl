# Design and library load

# Take the level's settings
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings/$level.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

set_thread_count $::env(PNR_THREADS)

# Pick library files of one corner
set lib_dir $platform/lib/NLDM
set corner_libs {}
foreach flavor $vt_flavors {
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  foreach pattern [list AO_${vt}_${corner}_nldm_* INVBUF_${vt}_${corner}_nldm_* OA_${vt}_${corner}_nldm_* \
                        SEQ_${vt}_${corner}_nldm_* SIMPLE_${vt}_${corner}_nldm_211120*] {
    lappend corner_libs {*}[glob $lib_dir/asap7sc7p5t_$pattern]
  }
}
lappend corner_libs $lib_dir/fakeregfile_64x64.lib
set block_libs {}
if {[info exists blocks]} {
  foreach block_name $blocks {
    lappend block_libs $::env(BLOCK_VIEWS)/${block_name}_$corner.lib
  }
}

# Read the libraries, then the netlist or the previous stage
if {[info exists ::env(DB_IN)]} {
  foreach lib [concat $corner_libs $block_libs] {
    read_liberty $lib
  }
  read_db $::env(DB_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists blocks]} {
    foreach block_name $blocks {
      read_lef $::env(BLOCK_VIEWS)/$block_name.lef
    }
  }
  foreach lib [concat $corner_libs $block_libs] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# Read the constraints, wire values and layer limits
if {![info exists skip_sdc]} {
  read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(DB_IN)]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the wrapper cells whose pins the constraints and the clock plan name
foreach inst [$block getInsts] {
  foreach pattern $keep_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Run a hook of the router, where one is given
proc run_hook {name} {
  set path $::env(HOOKS)/$name.tcl
  if {[file exists $path]} {
    puts "hook $name"
    uplevel #0 [list source $path]
  }
}
