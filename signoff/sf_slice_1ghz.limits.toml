# Cluster snoop filter, slice partition, 1.0 GHz speed grade: the specification's limits.
# The same silicon as the 0.9 GHz grade, closed at the faster clock.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the slice's own estimate of 24,000

[limits]
ir_drop_pct = 0.5                  # 3% per rail, shared between the levels: 2.5% top, 0.5% slice

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.33     # 3 mW at 0.9 GHz, scaled with the clock

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_slice_lookups_per_cycle"
min = 0.5

[[goal]]
figure = "bench_max_slice_req_to_probe_cycles"   # worst over the runs that print it
max = 6

[[goal]]
figure = "die_area_um2"    # outline at 53% of the area left after macros and halos (160.272 x 73.44 um at RTL freeze)
max = 11800
