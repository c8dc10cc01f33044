# Repair and detailed placement

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1

# Put a buffer on each port, where the level's settings name the cell
if {[info exists port_buffer_cell]} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# Buffer the scan enable too, whose case analysis would otherwise keep it off the repair
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/report.tcl

run_hook detail_place
write_db $results/6_detail.odb
write_def $results/6_detail.def
write_verilog $results/6_detail.v
