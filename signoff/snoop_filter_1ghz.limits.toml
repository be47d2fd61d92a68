# Cluster snoop filter, top level, 1.0 GHz speed grade: the specification's limits.
# The same silicon as the 0.9 GHz grade, closed at the faster clock. Port budgets
# keep their share of the period: request and probe 45%, home agent 36%.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.5                  # 3% per rail, shared between the levels: 2.5% top, 0.5% slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.67   # 1.5 mW at 0.9 GHz, scaled with the clock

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["probe*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ha_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_req_to_probe_cycles"   # worst over the runs that print it
max = 10

[[goal]]
figure = "die_area_um2"    # about square, from the slice column (365 x 354 um at RTL freeze)
max = 129300
