name,figure,value
pvb_bank,bench_cycles,14806
pvb_bank,bench_devox_latency_cycles,15
pvb_bank,bench_devox_rate_pct,100
pvb_bank,bench_full_end_ns,3197.65
pvb_bank,bench_full_start_ns,436.611
pvb_bank,bench_idle_end_ns,4726.32
pvb_bank,bench_idle_start_ns,3227.53
pvb_bank,bench_scatter_random_rate_pct,74.1
pvb_bank,bench_scatter_rate_pct,100
pvb_bank,bench_scatter_same_voxel_rate_pct,52.73
pvb_bank,cell_area_um2,4217.76
pvb_bank,core_area_um2,24074.5
pvb_bank,die_area_um2,25455.5
pvb_bank,excepted_endpoints,0
pvb_bank,exceptions,1
pvb_bank,hold_slack_ns,0.007914
pvb_bank,period_ns,0.714
pvb_bank,power_mw,46.8069
pvb_bank,setup_slack_ns,0.005815
pvb_bank,synth_cells,24338
pvb_bank,timed_endpoints,12790
pvb_bank,wire_length_um,301843
