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
