# Top level layout settings

# Libraries
set corner SS
set vt_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set keep_cells {*.u_icg *.u_phase?_buffer.u_buf *_clk_mux.u_mux *_clk_mux.u_select_inv *.u_scan_clk?_and.u_and}
# Data-array ports join the partitions' north pins by abutment, with no room for a cell between
set keep_nets {da0_* da1_* da2_* da3_*}
set blocks {wmb_bank}

# Floorplan
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set partition_channel 10.0
# Partition origins on the steps where their tracks fall on the top's on M1 to M6: 0.576 um in x (pitches of
# 36, 48 and 64 nm), 8.64 um in y, where the M2 track pattern of the 0.27 um rows joins them
set partition_step_x 0.576
set partition_step_y 8.64
# Strip for the queue SRAM row and the band above it, on the y step. The plan's 46 um lies between the steps
# of 43.20 and 51.84 um; 43.20 um overflowed by some 1,600 tracks at the SRAM row once the clock tree and hold
# repair were in.
set strip_height 51.84
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
# The core grid runs up to the memories' edges, so that the M5 straps beside a memory reach the rows of
# its channel
set memory_grid_halo 0.0
# Put memory pins on the M3, M4 and M5 tracks and the site grid
set macro_grid {0.432 2.16}
set macro_master_name fakeregfile_64x64
set macro_pin_channel 10.0
set memory_channel 14.0
# The two halves of the row meet back to back; the clock ports stand in the gap between them
set memory_middle_gap 6.0
# A corridor under the row for the wires of the NoC pins beside it
set memory_edge_gap 5.40

# Queue memories from west to east
set macro_slots {
  data0   {*u_queue.u_data0.*}
  data1   {*u_queue.u_data1.*}
  sector  {*u_queue.u_sector.*}
  control {*u_queue.u_control.*}
  data2   {*u_queue.u_data2.*}
  data3   {*u_queue.u_data3.*}
}

# Rows under the partitions' pin edge kept free for the wires into the pins
set partition_edge_clearance 9.0

# Pins
set pin_layer M5
set pin_layer_horizontal M4
set middle_pins {noc_*}
set middle_width 230.0
set clock_ports {clk ring_clk}
set partition_pin_prefix da_
set scan_chain_width 17

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# M5 pairs every 1.35 um: between the queue SRAMs a row holds only 10 um of cells, and the clock buffers
# at its ends drew their current through 0.018 um rails from the nearest pair, at 5.4 um at most one
# pair a row, at 2.7 um still 2 um away (1.69% at 1.0 times the power)
set m5_strap {width 0.12 spacing 0.072 pitch 1.35 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 pairs every 5.4 um, so that each queue SRAM and each channel beside it has M7 over it
set m7_strap {width 0.544 spacing 0.544 pitch 5.4 offset 2.0}
set bump_pitch 50.0
set bump_offset 25.0
set mesh_width 1.6
set mesh_spacing 2.4
# M8 pairs every 10 um, five to each bump row, for the partitions' current on its way to the bumps' M9 straps
set mesh_m8_pitch 10.0
# Over each SRAM, M5 pairs every 1.08 um, 0.216 um wide, cross its M4 supply stripes
set sram_strap {width 0.216 spacing 0.072 pitch 1.08 offset 0.5}
set supply_pin_layer M9
# Routing layer whose free bands over the partitions belong to the chip
set partition_keepout_layer M6

# Scan
set scan_cell SDFHx1_ASAP7_75t_R
set scan_flops {DFFHQNx1_* DFFHQNx2_* DFFHQNx3_*}
set scan_enable scan_en
set scan_port_in scan_in
set scan_port_out scan_out
set clock_through {ICGx*_ASAP7_75t_* CLK AO22x*_ASAP7_75t_* A1}
set scan_chains {
  clk      {68 69 70 71 72 73 74 75 76 77 78 79 80 81 82 83 84 85}
  ring_clk {86}
}
set scan_max_length 650
# Stitch the flops of one clock net (one clock gate) after each other within each strip, so that a chain
# crosses between gated branches of the tree once a group, not every few flops (design review R31)
set scan_group_by_gate 1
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
# Spread the strip's cells thin, because its wires, not its cells, fill it
set place_density 0.18
set place_routability 1
set setup_margin 20.0

# Global route
set route_adjustment 0.25

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 40.0
set macro_clock_pins {rclk wclk}

# Clock balancing after the tree, at the first timing corner: partition pins early by the partition's own
# tree, phases on their slots, forwarded shift clocks with their chain heads
set clock_balance top_clocks.tcl
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_step 10.0
set clock_delay_max_cells 60
# Move each partition's clock pin to the largest worst hold slack of its data-array ports, with these
# cells, the first the coarse step, the others its finer variants
set array_hold_balance 1
set array_port_pattern {da%d_*}
set clock_fine_pins {clk}
set clock_fine_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set clock_sample_size 200
set clock_port clk
set divider_registers {u_test.divider_q*}
set memory_clock_lead 30.0
set partition_clock_lead 8.0
set clock_mux_shift_pin B1
set clock_muxes {
  core    {clk u_test.u_core_clk_mux.u_mux  ring_clk u_test.u_ring_clk_mux.u_mux}
  u_bank0 {clk u_test.u_bank0_clk_mux.u_mux ring_clk u_test.u_bank0_ring_clk_mux.u_mux}
  u_bank1 {clk u_test.u_bank1_clk_mux.u_mux ring_clk u_test.u_bank1_ring_clk_mux.u_mux}
  u_bank2 {clk u_test.u_bank2_clk_mux.u_mux ring_clk u_test.u_bank2_ring_clk_mux.u_mux}
  u_bank3 {clk u_test.u_bank3_clk_mux.u_mux ring_clk u_test.u_bank3_ring_clk_mux.u_mux}
}
set ring_registers {u_ring*}
set scan_clock_gate u_test.u_scan_clk%d_and.u_and
set scan_clock_gate_pin A
set scan_clock_port {scan_clk_out[%d]}
set scan_link_pattern {u_test.u_bank%d_scan_link.*}

# Repair after the tree, both modes at the slow and fast corners
set timing_corners {SS FF}
set hold_margin 6.0
# Delay cells for hold repair, which give about twice the delay of a buffer for the area
set hold_cells {HB*xp67_ASAP7_75t_*}
# Setup repair after the hold repair keeps the buffers and sizes no cell down, because it otherwise strips
# the hold cells or slows their paths' neighbours and hold repair then adds thousands more
set setup_keeps_buffers 1
set input_hold_cell BUFx2_ASAP7_75t_R
set input_hold_rounds 8
set input_hold_setup_room 60.0

# Routing. Repair on the global routes mends only setup misses and hold misses over 20 ps, because a margin
# there swaps thousands of cells to faster ones and pads their neighbours. Extracted routes settle the rest.
set route_setup_margin 0.0
set route_hold_margin -20.0
# A fresh global route after the repairs gets more rounds. The few tracks that it may still leave, over the
# strip's SRAM row and at the mouths of the channels between the partitions, go on to detailed routing, whose
# violation count must end at 0. The tops of the current RTL left 16 to 27 tracks from one netlist to the
# next, and detailed routing cleared 21 to no violation.
set route_rounds 200
set route_overflow_limit 30
# Hold back more of the lower layers, where wires reach cell pins, and less of M6 and M7, which carry straight
# trunks: over the SRAM row M6 is the strip's only east-west layer
set route_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database. Sign-off read the first 51.84 um top up to 4.4 ps worse in hold at FF than
# the router did, on a scan input and on a path between two of the strip's registers, where the router had
# +3.6 ps: pad the ends under the clock stage's hold margin to it again. There were 81 such ends (14 in
# the functional mode, 67 in shift), the data-array ports left aside, which no cell can pad. Flat timing of
# the first top of the current RTL read a scan input of the strip at -2.8 ps in hold at FF, where this
# stage had padded it to 6 ps in the router's timer, so the margin is 10 ps.
set eco_hold_margin 10.0
# Hold repair stops at the data-array ports, which no cell can pad; pad the ends that stay under the margin
# with one delay cell a round (flow/eco.tcl). Scan inputs of the strip's merge slots that the router timed at
# +11.2 and +11.9 ps at FF read -0.9 and -0.6 ps in flat timing of the first top of the 50% outline: there the
# port budgets count from a partition's register 5.9 ps before the top's reference, and sign-off's extraction
# put the slots' late gated branch 5.9 ps later. Ends behind an input port keep 12 ps more.
set eco_pad_cell HB1xp67_ASAP7_75t_R
set eco_input_hold_margin 22.0
# Rounds of repair, routing and extraction. The last round's changes are timed only by the final stage,
# so the rounds go on past the one whose faster delay cells bring the last setup misses back
set eco_rounds 5
set eco_round_setup_margin 3.0
# One buffer in front of a clock gate's clock pin where its enable, from an input port, misses the ECO's
# setup margin (flow/eco.tcl); a gate whose enable meets it is left alone
set eco_gate_clock_buffer BUFx2_ASAP7_75t_R
