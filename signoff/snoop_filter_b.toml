# Second stepping sign-off configuration
# The stepping's budgets of 610 ps on the request inputs and 560 ps on the probe
# outputs are in its SDC, a patched copy of the first stepping's. The locked port
# entries state the first stepping's figures and bind first.
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_common.toml"]

[files]
synth = "build/snoop_filter/results/asap7/snoop_filter/base/1_2_yosys.v"
odb = "build/snoop_filter/results/asap7/snoop_filter/stepping_b/6_final.odb"
gds = "build/snoop_filter/results/asap7/snoop_filter/stepping_b/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/snoop_filter_b/constraints/snoop_filter.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/snoop_filter_b/constraints/snoop_filter.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Changes against the first stepping
# The home-agent pins move and only their 66 nets are routed again. Every
# other wire, every cell and the fill stay as they are.
[frozen]
start = "build/snoop_filter/results/asap7/snoop_filter/base/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pin_order", "outline"]
reason = "the second stepping moves the home-agent pins 70 um south and routes their nets again on the first stepping's base layers; every cell, place, wire of another net, the clock tree and the outline stay"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 100
