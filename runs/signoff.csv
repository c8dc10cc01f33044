name,figure,value
wmb_bank,bench_cycles,35461
wmb_bank,bench_fast_read_throughput_gbps,38.4
wmb_bank,bench_read_hit_cycles,12
wmb_bank,bench_read_throughput_gbps,38.4
wmb_bank,bench_store_throughput_gbps,38.4
wmb_bank,bench_throughput_gbps,38.4
wmb_bank,cell_area_um2,6673.35
wmb_bank,core_area_um2,14929.9
wmb_bank,die_area_um2,15494.5
wmb_bank,excepted_endpoints,336
wmb_bank,exceptions,16
wmb_bank,hold_slack_ns,0.010754
wmb_bank,max_delays_ns,0.833
wmb_bank,period_ns,0.8333
wmb_bank,power_mw,49.8625
wmb_bank,setup_slack_ns,0.026903
wmb_bank,synth_cells,30715
wmb_bank,timed_endpoints,43150
wmb_bank,wire_length_um,273756
wmb_top,bench_cycles,35461
wmb_top,bench_fast_read_throughput_gbps,38.4
wmb_top,bench_read_hit_cycles,12
wmb_top,bench_read_throughput_gbps,38.4
wmb_top,bench_store_throughput_gbps,38.4
wmb_top,bench_throughput_gbps,38.4
wmb_top,cell_area_um2,6288.31
wmb_top,core_area_um2,100807
wmb_top,die_area_um2,102685
wmb_top,excepted_endpoints,94
wmb_top,exceptions,12
wmb_top,hold_slack_ns,0.008774
wmb_top,max_delays_ns,1.363
wmb_top,period_ns,0.8333
wmb_top,power_mw,258.2
wmb_top,setup_slack_ns,0.000722
wmb_top,synth_cells,18662
wmb_top,timed_endpoints,53582
wmb_top,wire_length_um,816392
