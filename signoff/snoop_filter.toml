# Top-level sign-off configuration
include = "signoff/snoop_filter.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "sf_slice"
lef = "build/snoop_filter/slice/sf_slice.lef"
gds = "build/sf_slice/results/asap7/sf_slice/base/6_final.gds"
lib = { slow = "build/snoop_filter/slice/sf_slice_slow.lib", fast = "build/snoop_filter/slice/sf_slice_fast.lib", typical = "build/snoop_filter/slice/sf_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain"
