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
proc corner_library_files {corner} {
  set files {}
  foreach flavor $::vt_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach pattern [list AO_${vt}_${corner}_nldm_* INVBUF_${vt}_${corner}_nldm_* OA_${vt}_${corner}_nldm_* \
                          SEQ_${vt}_${corner}_nldm_* SIMPLE_${vt}_${corner}_nldm_211120*] {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_$pattern]
    }
  }
  lappend files $::lib_dir/fakeregfile_64x64.lib
  if {[info exists ::blocks]} {
    foreach block_name $::blocks {
      lappend files $::env(BLOCK_VIEWS)/${block_name}_$corner.lib
    }
  }
  return $files
}
set lib_dir $platform/lib/NLDM
set corner_libs [corner_library_files $corner]

# Read every corner of the stage's scenes. The first corner is read last, because a command that names
# no scene takes the delays of the last library read.
if {[info exists use_scenes]} {
  set scene_corners $timing_corners
  set scene_libs [dict create]
  foreach scene_corner $scene_corners {
    dict set scene_libs $scene_corner [corner_library_files $scene_corner]
  }
  set corner_libs {}
  foreach scene_corner [lreverse $scene_corners] {
    lappend corner_libs {*}[dict get $scene_libs $scene_corner]
  }
  set skip_sdc 1
}

# Read the libraries, then the netlist or the previous stage
if {[info exists ::env(DB_IN)]} {
  foreach lib $corner_libs {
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
  foreach lib $corner_libs {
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
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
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

# Keep repairs off the nets that the settings name, such as ports that join a partition pin by abutment
if {[info exists keep_nets]} {
  foreach net [$block getNets] {
    foreach pattern $keep_nets {
      if {[string match $pattern [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Margin and options of setup repair once hold cells stand, which the level's settings may change
if {![info exists route_setup_margin]} {
  set route_setup_margin $setup_margin
}
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
if {![info exists route_overflow_limit]} {
  set route_overflow_limit 0
}
set late_setup_options {}
# Options of hold repair after routing, which a level's hooks may add to
set late_hold_options {}
if {[info exists setup_keeps_buffers] && $setup_keeps_buffers} {
  lappend late_setup_options -skip_buffer_removal -skip_size_down
}

# Time each mode of MODE_SDCS at each corner of the stage, with the tree built. Call after the wires are
# estimated or extracted, and estimate again after it, because the loads of the constraints come later.
proc read_scenes {} {
  set ::clock_tree_built 1
  set modes $::env(MODE_SDCS)
  dict for {mode path} $modes {
    set_mode $mode
  }
  dict for {mode path} $modes {
    foreach scene_corner $::scene_corners {
      define_scene ${mode}_$scene_corner -mode $mode -liberty [dict get $::scene_libs $scene_corner]
    }
  }
  dict for {mode path} $modes {
    read_sdc -mode $mode $path
  }
  set_mode [lindex [dict keys $modes] 0]
  puts "scenes: [join [lmap scene [sta::scenes] {$scene name}] {, }]"
}

# Report the worst setup and hold slack of each scene, and the sum and count of failing ends
proc report_scene_slacks {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side check} {max setup min hold} {
      set worst 1e9
      foreach path [find_timing_paths -scenes $name -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 -endpoint_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "FIGURE %s_%s wns_ps %.1f tns_ps %.1f failing %d" $check $name $worst $total $failing]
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

# Each mode holds scan_en and scan_mode constant, so design-rule repair never sees the slew of the trees
# behind them, while sign-off judges slew on every net: it read the scan enable tree's inverters up to
# 366 ps against the cells' 320 ps limit where the router saw none. Repair once more with the case
# analysis of every mode lifted, then set it again as each mode's constraints give it.
proc held_ports {} {
  set held {}
  dict for {mode path} $::env(MODE_SDCS) {
    set file [open $path r]
    foreach {line value port} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} [read $file]] {
      lappend held $mode $value $port
    }
    close $file
  }
  if {[llength $held] == 0} {
    error "no set_case_analysis on a port in the modes' constraints"
  }
  return $held
}

# Run a script with the case analysis on ports lifted in every mode, then set it again
proc with_case_lifted {script} {
  set held [held_ports]
  foreach {mode value port} $held {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  set result [uplevel 1 $script]
  foreach {mode value port} $held {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
  set_mode [lindex [dict keys $::env(MODE_SDCS)] 0]
  return $result
}
