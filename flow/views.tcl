# Partition abstract and timing views

# Leave the constraints to the timing models, which read a copy of their own
if {$::env(VIEW) ne "lef"} {
  set skip_sdc 1
}
source $::env(FLOW_DIR)/load.tcl

set views $results/views
file mkdir $views
set view $::env(VIEW)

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
} else {
  # Time the placed partition without the driving cells of the slow library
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
  read_sdc $model_sdc
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
  puts "timing model: $views/${level}_$view.lib"
}
