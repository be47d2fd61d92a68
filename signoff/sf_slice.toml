# Slice partition sign-off configuration
include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/sf_slice/results/asap7/sf_slice/base/6_final.odb"
gds = "build/sf_slice/results/asap7/sf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition port budgets: the top's repeated wires from T1 and to T2 take 60% of the cycle on each side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# The slice is tested where it stands, inside the top's bench, which also needs the queue SRAM's model.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Ports that the interface fixes wider than the slice uses
[[allow]]
what = "constant_output"
names = ["result_type[2]"]
reason = "a slice's main result is READ (1) or WRITEBACK (2); the port carries the 3-bit result code that the top's FIFO stores"

[[allow]]
what = "unread_input"
names = ["cfg_way_mask[0]"]
reason = "WAY_MASK bit 0 always reads 0, so way 0 is always a candidate and the slice never reads that bit"
