# Bank settings with the partition routed up to M7

set corner SS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set scan_cell SDFHx1_ASAP7_75t_R
set scan_chains {
  clk      {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  ring_clk {16}
}
set scan_max_length 650
set sync_first_stage {*stage1*}
