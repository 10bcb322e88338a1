name,figure,value
pvb,bench_cycles,14848
pvb,bench_devox_latency_cycles,15
pvb,bench_devox_rate_pct,100
pvb,bench_full_end_ns,3207.64
pvb,bench_full_start_ns,440.181
pvb,bench_idle_end_ns,4736.32
pvb,bench_idle_start_ns,3237.53
pvb,bench_scatter_random_rate_pct,73.78
pvb,bench_scatter_rate_pct,100
pvb,bench_scatter_same_voxel_rate_pct,52.62
pvb,cell_area_um2,10439.5
pvb,core_area_um2,271637
pvb,die_area_um2,272773
pvb,excepted_endpoints,1236
pvb,exceptions,10
pvb,hold_slack_ns,0.005031
pvb,max_delays_ns,0.714
pvb,period_ns,0.714
pvb,power_mw,397.971
pvb,setup_slack_ns,0.001792
pvb,synth_cells,48075
pvb,timed_endpoints,61310
pvb,wire_length_um,1.10133e+06
pvb_bank,bench_cycles,14848
pvb_bank,bench_devox_latency_cycles,15
pvb_bank,bench_devox_rate_pct,100
pvb_bank,bench_full_end_ns,3207.64
pvb_bank,bench_full_start_ns,440.181
pvb_bank,bench_idle_end_ns,4736.32
pvb_bank,bench_idle_start_ns,3237.53
pvb_bank,bench_scatter_random_rate_pct,73.78
pvb_bank,bench_scatter_rate_pct,100
pvb_bank,bench_scatter_same_voxel_rate_pct,52.62
pvb_bank,cell_area_um2,4175.78
pvb_bank,core_area_um2,24074.5
pvb_bank,die_area_um2,25455.5
pvb_bank,excepted_endpoints,0
pvb_bank,exceptions,1
pvb_bank,hold_slack_ns,0.007215
pvb_bank,period_ns,0.714
pvb_bank,power_mw,46.8675
pvb_bank,setup_slack_ns,0.0107
pvb_bank,synth_cells,24661
pvb_bank,timed_endpoints,12790
pvb_bank,wire_length_um,310902
