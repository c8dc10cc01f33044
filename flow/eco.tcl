# ECO on the routed database: the last slew, setup and hold misses, mended on the extracted routes with margins

set use_scenes 1
source $::env(FLOW_DIR)/load.tcl

# Setup margin, unless the level's settings give one. Sign-off's extraction read the first routed top
# 3.7 ps slower than the router's on its worst setup path, so the ECO leaves 10 ps in hand. Hold is
# repaired with no margin: at the top the worst hold ends are the data-array ports that join a partition
# pin by abutment, which no cell can pad, so a margin there only pads ends that meet. A level's hooks
# may keep hold repair to the ends that miss (late_hold_options).
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10.0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.0
}
# Longest wire, in um, that a delay cell used as a plain buffer may drive
if {![info exists eco_delay_cell_wire_um]} {
  set eco_delay_cell_wire_um 40.0
}
# Slew margin in percent of each limit. Sign-off read four pins of the first routed top up to 41 ps over
# the cells' 320 ps limit, where the router's own extraction saw none over.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 15
}

set reports $results/reports/eco
file mkdir $reports
source $flow_dir/extract.tcl
set spef $results/11_eco.spef
extract_for_timing $spef
read_scenes
extract_for_timing $spef
report_scene_slacks

# Mend every pin and end within the margins, and route the changed nets again. The hook may set how far
# the repair goes.
run_hook eco_options
global_route -start_incremental

# Setup repair may take the hold cells as plain buffers. On a long wire their edges are slow, and the
# router's timer reads them far faster than sign-off's: one HB1xp67 driving 96 um gave 361 ps at its
# loads in sign-off, against the cells' 320 ps limit. Swap each such cell that drives more wire than
# the limit for the buffer of its threshold voltage; timing repair below then sees the change.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set swapped 0
if {[info exists hold_cells]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^hold(_input)?[0-9]+$} [$inst getName]] || ![matches_any $master $hold_cells]} {
      continue
    }
    set length 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
      }
    }
    if {$length > $eco_delay_cell_wire_um} {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        error "cannot tell the threshold voltage of $master"
      }
      replace_cell $inst BUFx2_ASAP7_75t_$vt
      incr swapped
    }
  }
}
puts "FIGURE eco_delay_cells_swapped $swapped"

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$late_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$late_hold_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt r]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "FIGURE eco_route_violations $violations"
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $reports/route_drc.rpt"
}

extract_for_timing $spef
report_scene_slacks
check_placement

run_hook eco
write_db $results/11_eco.odb
