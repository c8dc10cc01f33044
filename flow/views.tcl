# Partition abstract, timing views, parasitics and constraints

# Leave the constraints to the views, which read a copy of their own
if {$::env(VIEW) ne "lef"} {
  set skip_sdc 1
}
source $::env(FLOW_DIR)/load.tcl

set views $results/views
file mkdir $views
set view $::env(VIEW)

# Find whether the database is routed and its tree built
set routed 0
set tree_built 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    set tree_built 1
  }
  if {$routed && $tree_built} {
    break
  }
}
puts "views: [expr {$routed ? "routed" : "placed"}] database, clock tree [expr {$tree_built ? "built" : "not built"}]"

# Take wire values from extraction on a routed database, else from the placement
source $flow_dir/extract.tcl
proc time_wires {} {
  if {$::routed} {
    extract_for_timing $::views/$::level.$::view.spef
  } else {
    estimate_parasitics -placement
  }
}

if {$view eq "lef"} {
  # Find the keep-out bands, then take them out so that the abstract shows those tracks free
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $keepout_layer} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
    odb::dbObstruction_destroy $obstruction
  }
  set bands [lsort -integer -index 0 $bands]
  if {[llength $bands] == 0} {
    error "no keep-out bands on $keepout_layer"
  }
  set path $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $path

  # Obstruct the keep-out layer everywhere but in the bands
  set rects {}
  set low [$die yMin]
  foreach band $bands {
    lappend rects [list [$die xMin] $low [$die xMax] [lindex $band 0]]
    set low [lindex $band 1]
  }
  lappend rects [list [$die xMin] $low [$die xMax] [$die yMax]]
  set text "    LAYER $keepout_layer ;\n"
  foreach rect $rects {
    append text [format "     RECT  %s ;\n" [join [lmap value $rect {expr {double($value) / $dbu}}] " "]]
  }
  set file [open $path r]
  set lef [read $file]
  close $file
  set pattern "    LAYER $keepout_layer ;\n     RECT \[^\n\]*\n"
  if {[regsub -all $pattern $lef $text lef] != 1} {
    error "abstract: expected one obstruction on $keepout_layer"
  }
  set file [open $path w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: $path, $keepout_layer free in [llength $bands] bands"
} elseif {[dict exists $::env(MODE_SDCS) $view]} {
  # Write a mode's constraints as the layout resolves them, port budgets against its clock arrival
  set ::clock_tree_built $tree_built
  time_wires
  read_sdc [dict get $::env(MODE_SDCS) $view]
  write_sdc -digits 4 $views/$level.$view.sdc
  file delete $views/$level.$view.spef
  puts "constraints: $views/$level.$view.sdc"
} else {
  # Time the partition at one corner without the driving cells of the slow library
  set file [open $::env(SDC) r]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set model_sdc $views/model_$view.sdc
  set file [open $model_sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $file $line
    }
  }
  close $file
  set ::clock_tree_built $tree_built
  time_wires
  read_sdc $model_sdc
  time_wires

  # Keep the corner's parasitics beside its model; extraction has one rule set for every corner
  if {$routed} {
    file rename -force $views/$level.$view.spef $views/${level}_$view.spef
    puts "parasitics: $views/${level}_$view.spef"
  }
  write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
  puts "timing model: $views/${level}_$view.lib"
}
