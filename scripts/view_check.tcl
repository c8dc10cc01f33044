# Standalone check of a level's views

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views [file normalize $::env(CHECK_VIEWS)]
set sdc [file normalize $::env(CHECK_SDC)]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock milliseconds]
set failures {}
puts "view check: $level $mode $corner, views in $views"

# Name the view files of the session
set netlist $views/$level.v
set spef $views/${level}_$corner.spef
set view_files [list $netlist $sdc $spef]
if {[info exists ::env(CHECK_BLOCK_LIBS)] && $::env(CHECK_BLOCK_LIBS) ne ""} {
  foreach path $::env(CHECK_BLOCK_LIBS) {
    lappend view_files [file normalize [string map [list CORNER $corner] $path]]
  }
}
foreach path $view_files {
  if {![file readable $path]} {
    error "view check: missing $path"
  }
}

# Refuse a view that reads or names a file outside the views, in a command or an absolute path.
# File names in comments, such as the libraries that write_sdc lists, are only counted.
set brace [format %c 123]
set pattern "^\[\[:space:\]\]*(source|include|include_file|read_\[a-z_\]+)\[\[:space:\](${brace}\]"
append pattern "|(^|\[\[:space:\]${brace}\"'(\])/\[A-Za-z0-9_.+-\]+/\[A-Za-z0-9_.+-\]"
foreach path $view_files {
  set commands {}
  catch {exec grep -n -E $pattern $path} commands
  set names 0
  foreach line [split $commands "\n"] {
    if {![regexp {^(\d+):(.*)$} $line -> number text]} {
      continue
    }
    set text [string trim $text]
    if {[string match "#*" $text] || [string match "//*" $text] || [string match "/\\**" $text]} {
      continue
    }
    if {[string first $views/ $text] >= 0 && ![regexp {^(source|include)} $text]} {
      continue
    }
    incr names
    if {$names <= 3} {
      puts "FAIL file reference: [file tail $path]:$number: [string range $text 0 160]"
    }
  }
  if {$names} {
    lappend failures "[file tail $path] names $names files outside the views"
  }
  set noted 0
  catch {exec grep -c -E {^[[:space:]]*(#|//).*\.(lib|gz|tcl|sdc|lef|spef)\b} $path} noted
  puts "files: [file tail $path], [file size $path] bytes, $names file references, [lindex $noted 0] comment lines naming files"
}

# Read the kit's libraries of the corner, the memory model and the partition's model
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach path [glob $kit/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*] {
      read_liberty $path
    }
  }
}
read_liberty $kit/fakeregfile_64x64.lib
foreach path [lrange $view_files 3 end] {
  read_liberty $path
}
read_verilog $netlist
link_design $level

# Read the constraints, catching errors and warnings of objects that are not found
sta::redirect_string_begin
set error [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {$error} {
  puts "FAIL constraints: $message"
  lappend failures "read_sdc stopped: [string range $message 0 200]"
}
set unknown 0
set warnings 0
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {warning} $line]} {
    incr warnings
    if {[regexp -nocase {not found|unknown|no such|does not match|matched no} $line]} {
      incr unknown
    }
  }
}
puts "constraints: [file tail $sdc], $warnings warnings, $unknown of unknown objects"
if {$unknown} {
  lappend failures "$unknown warnings of unknown objects in [file tail $sdc]"
}

# Read the parasitics
sta::redirect_string_begin
set error [catch {read_spef $spef} message]
set spef_text [sta::redirect_string_end]
if {$error} {
  lappend failures "read_spef stopped: [string range $message 0 200]"
}
set spef_warnings [regexp -all -nocase -line {^.*warning.*$} $spef_text]
puts "parasitics: [file tail $spef], $spef_warnings warnings"

# Time the mode at the corner
set slacks {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "no constrained $check path"
    lappend slacks $check none
    continue
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  lappend slacks $check [format %.1f $worst]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "FIGURE view_check %s %s %s setup_ps %s hold_ps %s seconds %.0f" $level $mode $corner \
  [dict get $slacks setup] [dict get $slacks hold] $seconds]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL view check $level $mode $corner: $failure"
  }
  exit 1
}
puts "PASS view check $level $mode $corner"
