# Target script helpers

set failures 0

proc figure {name value {note ""}} {
  puts [string trimright "FIGURE $name $value $note"]
}

# Print a verdict line and count a miss
proc verdict {ok name text} {
  if {$ok} {
    puts "PASS $name $text"
  } else {
    puts "FAIL $name $text"
    incr ::failures
  }
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path] || [file size $path] == 0} {
    error "$name: cannot read $path"
  }
  return $path
}

# Run the body, and end with its verdict: exit 1 on any miss or error
proc run_targets {title body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $title: $message"
    exit 1
  }
  if {$::failures > 0} {
    puts "$title: $::failures failed"
    exit 1
  }
  puts "$title: pass"
  exit 0
}

# Read a database, or the kit's LEFs and any partition abstracts and then a DEF
proc read_layout {def_path} {
  if {[file extension $def_path] eq ".odb"} {
    puts "reading $def_path"
    read_db $def_path
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
      error "$def_path holds no placed design"
    }
    return $block
  }
  set platform [need FLOW_HOME]/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {[info exists ::env(TARGET_BLOCK_LEFS)]} {
    foreach lef $::env(TARGET_BLOCK_LEFS) {
      if {![file readable $lef]} {
        error "cannot read partition abstract $lef"
      }
      read_lef $lef
    }
  }
  puts "reading $def_path"
  read_def $def_path
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def_path holds no placed design"
  }
  return $block
}

# Kind of an instance: macro, partition, tap, fill or cell
proc instance_kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[string match BLOCK* $type]} {
    return [expr {$name eq "fakeregfile_64x64" ? "macro" : "partition"}]
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  return cell
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Read the kit's libraries of one corner, every threshold voltage, and the memory's
proc read_corner_libraries {corner} {
  set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
      if {$group eq "SIMPLE"} {
        set found [lsearch -all -inline $found *_211120*]
      }
      if {[llength $found] != 1} {
        error "expected one $group $vt library of corner $corner, found [llength $found]"
      }
      set path [lindex $found 0]

      # Take the sequential cells from a run-time copy where one is given (see targets.mk)
      if {$group eq "SEQ" && [info exists ::env(TARGET_SEQ_LIBERTY)] && $::env(TARGET_SEQ_LIBERTY) ne ""} {
        set path $::env(TARGET_SEQ_LIBERTY)/[regsub {\.gz$} [file tail $path] {}]
        if {![file readable $path]} {
          error "cannot read $path"
        }
      }
      read_liberty $path
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
}
