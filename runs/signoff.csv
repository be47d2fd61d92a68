name,figure,value
sf_slice,bench_lookups_per_cycle,2
sf_slice,bench_miss_lookups_per_cycle,1.002
sf_slice,bench_req_to_probe_cycles,10
sf_slice,bench_slice_lookups_per_cycle,0.5
sf_slice,bench_slice_req_to_probe_cycles,6
sf_slice,cell_area_um2,2488.12
sf_slice,core_area_um2,11270.2
sf_slice,die_area_um2,11770.4
sf_slice,excepted_endpoints,0
sf_slice,exceptions,2
sf_slice,hold_slack_ns,0.006743
sf_slice,period_ns,1.111
sf_slice,power_mw,47.0242
sf_slice,setup_slack_ns,0.017051
sf_slice,synth_cells,13054
sf_slice,timed_endpoints,13166
sf_slice,wire_length_um,133138
snoop_filter,bench_lookups_per_cycle,2
snoop_filter,bench_miss_lookups_per_cycle,1.002
snoop_filter,bench_req_to_probe_cycles,10
snoop_filter,bench_slice_lookups_per_cycle,0.5
snoop_filter,bench_slice_req_to_probe_cycles,6
snoop_filter,cell_area_um2,7725.2
snoop_filter,core_area_um2,126107
snoop_filter,die_area_um2,129210
snoop_filter,excepted_endpoints,650
snoop_filter,exceptions,13
snoop_filter,hold_slack_ns,0.003163
snoop_filter,max_delays_ns,11.111
snoop_filter,period_ns,1.111
snoop_filter,power_mw,210.3
snoop_filter,setup_slack_ns,0.018008
snoop_filter,synth_cells,39751
snoop_filter,timed_endpoints,41587
snoop_filter,wire_length_um,465154
snoop_filter_b,bench_lookups_per_cycle,2
snoop_filter_b,bench_miss_lookups_per_cycle,1.002
snoop_filter_b,bench_req_to_probe_cycles,10
snoop_filter_b,bench_slice_lookups_per_cycle,0.5
snoop_filter_b,bench_slice_req_to_probe_cycles,6
snoop_filter_b,cell_area_um2,7725.2
snoop_filter_b,cells_moved_or_resized,0
snoop_filter_b,core_area_um2,126107
snoop_filter_b,die_area_um2,129210
snoop_filter_b,excepted_endpoints,650
snoop_filter_b,exceptions,13
snoop_filter_b,hold_slack_ns,0.003163
snoop_filter_b,max_delays_ns,11.111
snoop_filter_b,period_ns,1.111
snoop_filter_b,power_mw,210.306
snoop_filter_b,setup_slack_ns,0.018166
snoop_filter_b,synth_cells,39751
snoop_filter_b,timed_endpoints,41587
snoop_filter_b,wire_length_um,469669
