name,figure,value
malbork_csf,bench_hit_cycles,4798
malbork_csf,bench_hit_latency_max,23
malbork_csf,bench_hit_lookups,2399
malbork_csf,bench_tap_lanes,8
malbork_csf,cell_area_um2,14919.4
malbork_csf,core_area_um2,43078.1
malbork_csf,die_area_um2,44906.8
malbork_csf,excepted_endpoints,8
malbork_csf,exceptions,8
malbork_csf,hit_interval_to_plan,1
malbork_csf,hit_latency_to_plan,22
malbork_csf,hold_slack_ns,0.001045
malbork_csf,max_delays_ns,2.727
malbork_csf,period_ns,0.909
malbork_csf,power_mw,70.6153
malbork_csf,setup_slack_ns,0.008149
malbork_csf,synth_cells,112916
malbork_csf,timed_endpoints,36836
malbork_csf,wire_length_um,669449
malbork_csf_x16,bench_hit_cycles,2399
malbork_csf_x16,bench_hit_latency_max,22
malbork_csf_x16,bench_hit_lookups,2399
malbork_csf_x16,bench_tap_lanes,16
malbork_csf_x16,cell_area_um2,16805.4
malbork_csf_x16,core_area_um2,46402.9
malbork_csf_x16,die_area_um2,48294.8
malbork_csf_x16,excepted_endpoints,8
malbork_csf_x16,exceptions,8
malbork_csf_x16,hit_interval_to_plan,1
malbork_csf_x16,hit_latency_to_plan,22
malbork_csf_x16,hold_slack_ns,0.002278
malbork_csf_x16,max_delays_ns,2.727
malbork_csf_x16,period_ns,0.909
malbork_csf_x16,power_mw,70.9191
malbork_csf_x16,setup_slack_ns,0.007828
malbork_csf_x16,synth_cells,124807
malbork_csf_x16,timed_endpoints,38854
malbork_csf_x16,wire_length_um,783730
