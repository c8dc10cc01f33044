# Top level layout settings

# Libraries
set corner SS
set vt_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set keep_cells {*.u_icg *.u_phase?_buffer.u_buf *_clk_mux.u_mux *_clk_mux.u_select_inv}
set blocks {wmb_bank}

# Floorplan
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set partition_channel 10.0
# Put partition pins on the M3 to M7 tracks and the site grid
set partition_grid 1.728
set strip_height 46.0
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
# Put memory pins on the M3, M4 and M5 tracks and the site grid
set macro_grid {0.432 2.16}
set macro_master_name fakeregfile_64x64
set macro_pin_channel 10.0
set memory_channel 12.0
set memory_top_gap 0.54

# Queue memories from west to east
set macro_slots {
  data0   {*u_queue.u_data0.*}
  data1   {*u_queue.u_data1.*}
  sector  {*u_queue.u_sector.*}
  control {*u_queue.u_control.*}
  data2   {*u_queue.u_data2.*}
  data3   {*u_queue.u_data3.*}
}

# Pins
set pin_layer M5
set pin_layer_horizontal M4
set middle_pins {noc_*}
set middle_width 220.0
set partition_pin_prefix da_
set scan_chain_width 14

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set bump_pitch 50.0
set bump_offset 25.0
set mesh_width 1.6
set mesh_spacing 2.4
set sram_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set supply_pin_layer M9

# Scan
set scan_cell SDFHx1_ASAP7_75t_R
set scan_flops {DFFHQNx1_* DFFHQNx2_* DFFHQNx3_*}
set scan_enable scan_en
set scan_port_in scan_in
set scan_port_out scan_out
set clock_through {ICGx*_ASAP7_75t_* CLK AO22x*_ASAP7_75t_* A1}
set scan_chains {
  clk      {56 57 58 59 60}
  ring_clk {61}
}
set scan_max_length 650
set scan_phase shift_clk0
set scan_exclude {
  *u_test.divider_q* "shift clock divider"
  *_scan_link.* "partition chain head or tail register, a plain flop"
  DFFASRHQNx1_* "asynchronous reset, reset synchronizer"
}
set sync_first_stage {*stage1*}

# Reports: request broadcast to each partition, the farthest one bounded by one repeated wire of 350 um
set report_paths_to {
  request_bank0 {get_pins u_bank0/req_*}
  request_bank1 {get_pins u_bank1/req_*}
  request_bank2 {get_pins u_bank2/req_*}
  request_bank3 {get_pins u_bank3/req_*}
}

# Placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.35
set place_routability 1
set setup_margin 20.0

# Global route
set route_adjustment 0.25
