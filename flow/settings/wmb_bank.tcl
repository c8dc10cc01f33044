# Bank partition layout settings

# Libraries
set corner SS
set vt_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set keep_cells {*.u_icg}

# Floorplan
set utilization 0.50
set aspect_ratio 2.0
# Placed cell area over the netlist's, from the first placement
set area_growth 1.044
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
# Put memory pins on the M3, M4 and M5 tracks and the site grid
set macro_grid {0.432 2.16}
set macro_pin_channel 10.0
set macro_master_name fakeregfile_64x64

# Memories from west to east, one slot each
set macro_slots {
  word0 {*g_memory*0*.u_sram*}
  word1 {*g_memory*1*.u_sram*}
  check {*g_memory*4*.u_sram*}
  word2 {*g_memory*2*.u_sram*}
  word3 {*g_memory*3*.u_sram*}
}

# Pins by slot, each bus given as name, first bit, last bit
set pin_layer M5
set pin_layer_horizontal M4
set north_pins {da_*}
set pin_slots {
  word0 {{req_data 0 63} {req_mask 0 7} {rsp_data 0 63} {rsp_status 0 1} {da_req_data 0 71} {da_rsp_data 0 71}}
  word1 {{req_data 64 127} {req_mask 8 15} {rsp_data 64 127} {rsp_status 2 3} {da_req_data 72 143} {da_rsp_data 72 143}}
  check {req_valid req_write req_addr req_tag req_credit rsp_valid rsp_tag rsp_credit
         da_req_valid da_req_write da_req_addr da_req_credit da_rsp_valid da_rsp_credit}
  word2 {{req_data 128 191} {req_mask 16 23} {rsp_data 128 191} {rsp_status 4 5} {da_req_data 144 215} {da_rsp_data 144 215}}
  word3 {{req_data 192 255} {req_mask 24 31} {rsp_data 192 255} {rsp_status 6 7} {da_req_data 216 287} {da_rsp_data 216 287}}
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set supply_pin_layer M6

# Tracks kept for the chip over the partition
set keepout_layer M6
set keepout_share 0.334

# Scan
set scan_cell SDFHx1_ASAP7_75t_R
set scan_flops {DFFHQNx1_* DFFHQNx2_* DFFHQNx3_*}
set scan_enable scan_en
set scan_port_in scan_in
set scan_port_out scan_out
set clock_through {ICGx*_ASAP7_75t_* CLK}
set scan_chains {
  clk      {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  ring_clk {16}
}
set scan_max_length 650
# Stitch the flops of one clock net (one clock gate) after each other within each strip, so that a chain
# crosses between gated branches of the tree once a group, not every few flops (design review R31)
set scan_group_by_gate 1
set scan_phase "shift_clk<i> of u_bank<i>"
set scan_exclude {
  DFFASRHQNx1_* "asynchronous reset, reset synchronizer"
}
set sync_first_stage {*stage1*}

# Reports: the known long paths, by the registers or memory pins they end at
set report_paths_to {
  cam_entries   {register_pins u_cam.*}
  control       {register_pins u_control.*}
  fold_loop     {register_pins u_fold.fold_*}
  fold_stages   {register_pins u_fold.stage*}
  memory_output {register_pins u_merge_buffer.read_*}
  memory_input  {macro_input_pins fakeregfile_64x64}
  syndrome      {register_pins u_syndrome.*}
  response      {register_pins u_response.*}
  array_port    {register_pins u_array_port.*}
}

# Placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density 0.60
set place_routability 0
# One buffer at each port, where the hold delay of the port's loads can be added once
set port_buffer_cell BUFx2_ASAP7_75t_R
set setup_margin 20.0

# Clock tree
set clock_wire_layer M5
# SLVT buffers take the insertion delay from about 300 to 255 ps, and the derates' share of skew with it
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 40.0
set macro_clock_pins {rclk wclk}
# Each memory's clock buffer on a row that spans the core, not on one that a memory's halo cuts
set memory_buffer_full_rows 1

# Repair after the tree, both modes at the slow and fast corners
set timing_corners {SS FF}
set hold_margin 6.0
# Inputs feed several registers each, so their hold delay goes behind the port buffer
set input_hold_cell BUFx2_ASAP7_75t_R
set input_hold_rounds 8
set input_hold_setup_room 60.0

# Routing
# Horizontal wires cross the memory row on M6 alone, which the keep-out bands already thin, so M6 keeps less in reserve
set route_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.10}
# Sign-off read eight inverters of the scan enable tree at 0.329 ns at SS against the 0.32 ns limit, which
# repair never saw under the modes' case analysis: repair on the extracted routes keeps 10% under each limit
set route_slew_margin 10
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
