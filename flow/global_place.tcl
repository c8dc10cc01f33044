# Global placement

source $::env(FLOW_DIR)/load.tcl

# Place the cells once, then the pins by the data flow, then the cells again
global_placement -skip_io -density $place_density
source $flow_dir/[string range $level 4 end]_pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer -corner_avoidance 1.0 \
  {*}[expr {[info exists pin_excludes] ? $pin_excludes : {}}]
global_placement -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}] -density $place_density

run_hook global_place
write_db $results/4_global.odb
