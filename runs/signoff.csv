name,figure,value
wmb_bank,bench_cycles,6313
wmb_bank,bench_read_hit_cycles,12
wmb_bank,bench_throughput_gbps,38.4
wmb_bank,cell_area_um2,6145.51
wmb_bank,core_area_um2,13616.4
wmb_bank,die_area_um2,14155.5
wmb_bank,excepted_endpoints,584
wmb_bank,exceptions,16
wmb_bank,hold_slack_ns,0.001269
wmb_bank,max_delays_ns,0.833
wmb_bank,period_ns,0.8333
wmb_bank,power_mw,46.5791
wmb_bank,setup_slack_ns,0.04171
wmb_bank,synth_cells,28535
wmb_bank,timed_endpoints,37772
wmb_bank,wire_length_um,237587
wmb_top,bench_cycles,6313
wmb_top,bench_read_hit_cycles,12
wmb_top,bench_throughput_gbps,38.4
wmb_top,cell_area_um2,3843.99
wmb_top,core_area_um2,93722.9
wmb_top,die_area_um2,95523.6
wmb_top,excepted_endpoints,78
wmb_top,exceptions,10
wmb_top,hold_slack_ns,0.000662
wmb_top,max_delays_ns,0.833
wmb_top,period_ns,0.8333
wmb_top,power_mw,239.104
wmb_top,setup_slack_ns,0.009204
wmb_top,synth_cells,12964
wmb_top,timed_endpoints,35150
wmb_top,wire_length_um,608283
