# Top-level sign-off configuration
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_common.toml"]

[files]
synth = "build/snoop_filter/results/asap7/snoop_filter/base/1_2_yosys.v"
odb = "build/snoop_filter/results/asap7/snoop_filter/base/6_final.odb"
gds = "build/snoop_filter/results/asap7/snoop_filter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.sdc"]
vars = { SIGNOFF_MODE = "shift" }

