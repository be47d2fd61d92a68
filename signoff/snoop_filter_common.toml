# Top-level sign-off settings of both steppings
design = "design.json"
# The top holds four slices, so each tool gets three times its time-out
patience = 3

# The routed slice's views, and its own sign-off run, whose DRC and LVS stand for
# the slice's layout here. A run on a kept set of views names both with -D.
[vars]
slice_views = "build/sf_slice/views"
slice_signoff = "build/signoff-full/sf_slice"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "sf_slice"
lef = "$slice_views/sf_slice.lef"
gds = "$slice_views/sf_slice.gds"
lib = { slow = "$slice_views/sf_slice_slow.lib", fast = "$slice_views/sf_slice_fast.lib", typical = "$slice_views/sf_slice_typical.lib" }
report = "$slice_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement. The chains reach the slices' scan_in pins only at layout, and a slice ignores scan_in while its scan_en is 0, as its own equiv proves."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized on the clock of every flop that it resets (presetn on pclk and on clk)"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "the register file never signals an error, so PSLVERR is tied low"

[[allow]]
what = "constant_output"
names = ["ha_flit[58]", "ha_flit[59]", "ha_flit[60]", "ha_flit[61]", "ha_flit[62]", "ha_flit[63]"]
reason = "home-agent flit bits 63:58 are zero in every flit type"

[[allow]]
what = "constant_output"
names = ["probe0_flit[65]", "probe0_flit[66]", "probe0_flit[67]", "probe0_flit[68]", "probe0_flit[69]", "probe0_flit[70]", "probe0_flit[71]", "probe0_flit[72]", "probe0_flit[73]", "probe0_flit[74]", "probe0_flit[75]", "probe0_flit[76]", "probe0_flit[77]", "probe0_flit[78]", "probe0_flit[79]", "probe1_flit[65]", "probe1_flit[66]", "probe1_flit[67]", "probe1_flit[68]", "probe1_flit[69]", "probe1_flit[70]", "probe1_flit[71]", "probe1_flit[72]", "probe1_flit[73]", "probe1_flit[74]", "probe1_flit[75]", "probe1_flit[76]", "probe1_flit[77]", "probe1_flit[78]", "probe1_flit[79]"]
reason = "probe flit bits 79:65 are zero in every flit type"

[[allow]]
what = "unread_input"
names = ["req0_flit[58]", "req0_flit[59]", "req0_flit[60]", "req0_flit[61]", "req0_flit[62]", "req0_flit[63]", "req1_flit[58]", "req1_flit[59]", "req1_flit[60]", "req1_flit[61]", "req1_flit[62]", "req1_flit[63]"]
reason = "request flit bits 63:58 are zero, and no field is read from them"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a writable field at these write-data bits"
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.received", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes between pclk and clk, and the clk side's received flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold"]
to = ["u_config_sync.config_out", "u_config_sync.events_out"]
reason = "held configuration and events, written only while no request is out and taken on clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.hold"]
to = ["u_status_sync.status_out"]
reason = "held status snapshot, written only while no request is out and taken on pclk when the synchronized request arrives"

[[crossing]]
scheme = "static"
from = ["u_slice*.result_type[2]"]
to = ["g_slice[*].u_collect.u_result_fifo.g_entry[*].word[2]"]
reason = "result_type bit 2 is tied low inside the slice, so the slice's timing view has no arc for it and the pin reads as unclocked"

# Supply feed points
# The chip's upper grid has 16 um pads, 50 um apart for each rail, with the VSS pads
# 25 um east and north of the VDD pads. Each pad feeds every M9 strap under it at
# five points 3 um apart. flow/snoop_filter/power_sources.tcl writes these lists from
# the top's grid (any stage from floorplan on), and they must be written again when the
# outline or the upper straps change. These were written from the grid with M8 and M9
# at 2.0 um every 6.3 um.
[power]
sources.VDD = [
  ["M9", 16.860, 19.000], ["M9", 16.860, 22.000], ["M9", 16.860, 25.000], ["M9", 16.860, 28.000], ["M9", 16.860, 31.000], ["M9", 10.560, 19.000], ["M9", 10.560, 22.000], ["M9", 10.560, 25.000], ["M9", 10.560, 28.000], ["M9", 10.560, 31.000],
  ["M9", 16.860, 69.000], ["M9", 16.860, 72.000], ["M9", 16.860, 75.000], ["M9", 16.860, 78.000], ["M9", 16.860, 81.000], ["M9", 10.560, 69.000], ["M9", 10.560, 72.000], ["M9", 10.560, 75.000], ["M9", 10.560, 78.000], ["M9", 10.560, 81.000],
  ["M9", 16.860, 119.000], ["M9", 16.860, 122.000], ["M9", 16.860, 125.000], ["M9", 16.860, 128.000], ["M9", 16.860, 131.000], ["M9", 10.560, 119.000], ["M9", 10.560, 122.000], ["M9", 10.560, 125.000], ["M9", 10.560, 128.000], ["M9", 10.560, 131.000],
  ["M9", 16.860, 169.000], ["M9", 16.860, 172.000], ["M9", 16.860, 175.000], ["M9", 16.860, 178.000], ["M9", 16.860, 181.000], ["M9", 10.560, 169.000], ["M9", 10.560, 172.000], ["M9", 10.560, 175.000], ["M9", 10.560, 178.000], ["M9", 10.560, 181.000],
  ["M9", 16.860, 219.000], ["M9", 16.860, 222.000], ["M9", 16.860, 225.000], ["M9", 16.860, 228.000], ["M9", 16.860, 231.000], ["M9", 10.560, 219.000], ["M9", 10.560, 222.000], ["M9", 10.560, 225.000], ["M9", 10.560, 228.000], ["M9", 10.560, 231.000],
  ["M9", 16.860, 269.000], ["M9", 16.860, 272.000], ["M9", 16.860, 275.000], ["M9", 16.860, 278.000], ["M9", 16.860, 281.000], ["M9", 10.560, 269.000], ["M9", 10.560, 272.000], ["M9", 10.560, 275.000], ["M9", 10.560, 278.000], ["M9", 10.560, 281.000],
  ["M9", 16.860, 319.000], ["M9", 16.860, 322.000], ["M9", 16.860, 325.000], ["M9", 16.860, 328.000], ["M9", 16.860, 331.000], ["M9", 10.560, 319.000], ["M9", 10.560, 322.000], ["M9", 10.560, 325.000], ["M9", 10.560, 328.000], ["M9", 10.560, 331.000],
  ["M9", 67.260, 19.000], ["M9", 67.260, 22.000], ["M9", 67.260, 25.000], ["M9", 67.260, 28.000], ["M9", 67.260, 31.000], ["M9", 60.960, 19.000], ["M9", 60.960, 22.000], ["M9", 60.960, 25.000], ["M9", 60.960, 28.000], ["M9", 60.960, 31.000], ["M9", 54.660, 19.000], ["M9", 54.660, 22.000], ["M9", 54.660, 25.000], ["M9", 54.660, 28.000], ["M9", 54.660, 31.000],
  ["M9", 67.260, 69.000], ["M9", 67.260, 72.000], ["M9", 67.260, 75.000], ["M9", 67.260, 78.000], ["M9", 67.260, 81.000], ["M9", 60.960, 69.000], ["M9", 60.960, 72.000], ["M9", 60.960, 75.000], ["M9", 60.960, 78.000], ["M9", 60.960, 81.000], ["M9", 54.660, 69.000], ["M9", 54.660, 72.000], ["M9", 54.660, 75.000], ["M9", 54.660, 78.000], ["M9", 54.660, 81.000],
  ["M9", 67.260, 119.000], ["M9", 67.260, 122.000], ["M9", 67.260, 125.000], ["M9", 67.260, 128.000], ["M9", 67.260, 131.000], ["M9", 60.960, 119.000], ["M9", 60.960, 122.000], ["M9", 60.960, 125.000], ["M9", 60.960, 128.000], ["M9", 60.960, 131.000], ["M9", 54.660, 119.000], ["M9", 54.660, 122.000], ["M9", 54.660, 125.000], ["M9", 54.660, 128.000], ["M9", 54.660, 131.000],
  ["M9", 67.260, 169.000], ["M9", 67.260, 172.000], ["M9", 67.260, 175.000], ["M9", 67.260, 178.000], ["M9", 67.260, 181.000], ["M9", 60.960, 169.000], ["M9", 60.960, 172.000], ["M9", 60.960, 175.000], ["M9", 60.960, 178.000], ["M9", 60.960, 181.000], ["M9", 54.660, 169.000], ["M9", 54.660, 172.000], ["M9", 54.660, 175.000], ["M9", 54.660, 178.000], ["M9", 54.660, 181.000],
  ["M9", 67.260, 219.000], ["M9", 67.260, 222.000], ["M9", 67.260, 225.000], ["M9", 67.260, 228.000], ["M9", 67.260, 231.000], ["M9", 60.960, 219.000], ["M9", 60.960, 222.000], ["M9", 60.960, 225.000], ["M9", 60.960, 228.000], ["M9", 60.960, 231.000], ["M9", 54.660, 219.000], ["M9", 54.660, 222.000], ["M9", 54.660, 225.000], ["M9", 54.660, 228.000], ["M9", 54.660, 231.000],
  ["M9", 67.260, 269.000], ["M9", 67.260, 272.000], ["M9", 67.260, 275.000], ["M9", 67.260, 278.000], ["M9", 67.260, 281.000], ["M9", 60.960, 269.000], ["M9", 60.960, 272.000], ["M9", 60.960, 275.000], ["M9", 60.960, 278.000], ["M9", 60.960, 281.000], ["M9", 54.660, 269.000], ["M9", 54.660, 272.000], ["M9", 54.660, 275.000], ["M9", 54.660, 278.000], ["M9", 54.660, 281.000],
  ["M9", 67.260, 319.000], ["M9", 67.260, 322.000], ["M9", 67.260, 325.000], ["M9", 67.260, 328.000], ["M9", 67.260, 331.000], ["M9", 60.960, 319.000], ["M9", 60.960, 322.000], ["M9", 60.960, 325.000], ["M9", 60.960, 328.000], ["M9", 60.960, 331.000], ["M9", 54.660, 319.000], ["M9", 54.660, 322.000], ["M9", 54.660, 325.000], ["M9", 54.660, 328.000], ["M9", 54.660, 331.000],
  ["M9", 117.660, 19.000], ["M9", 117.660, 22.000], ["M9", 117.660, 25.000], ["M9", 117.660, 28.000], ["M9", 117.660, 31.000], ["M9", 111.360, 19.000], ["M9", 111.360, 22.000], ["M9", 111.360, 25.000], ["M9", 111.360, 28.000], ["M9", 111.360, 31.000], ["M9", 105.060, 19.000], ["M9", 105.060, 22.000], ["M9", 105.060, 25.000], ["M9", 105.060, 28.000], ["M9", 105.060, 31.000],
  ["M9", 117.660, 69.000], ["M9", 117.660, 72.000], ["M9", 117.660, 75.000], ["M9", 117.660, 78.000], ["M9", 117.660, 81.000], ["M9", 111.360, 69.000], ["M9", 111.360, 72.000], ["M9", 111.360, 75.000], ["M9", 111.360, 78.000], ["M9", 111.360, 81.000], ["M9", 105.060, 69.000], ["M9", 105.060, 72.000], ["M9", 105.060, 75.000], ["M9", 105.060, 78.000], ["M9", 105.060, 81.000],
  ["M9", 117.660, 119.000], ["M9", 117.660, 122.000], ["M9", 117.660, 125.000], ["M9", 117.660, 128.000], ["M9", 117.660, 131.000], ["M9", 111.360, 119.000], ["M9", 111.360, 122.000], ["M9", 111.360, 125.000], ["M9", 111.360, 128.000], ["M9", 111.360, 131.000], ["M9", 105.060, 119.000], ["M9", 105.060, 122.000], ["M9", 105.060, 125.000], ["M9", 105.060, 128.000], ["M9", 105.060, 131.000],
  ["M9", 117.660, 169.000], ["M9", 117.660, 172.000], ["M9", 117.660, 175.000], ["M9", 117.660, 178.000], ["M9", 117.660, 181.000], ["M9", 111.360, 169.000], ["M9", 111.360, 172.000], ["M9", 111.360, 175.000], ["M9", 111.360, 178.000], ["M9", 111.360, 181.000], ["M9", 105.060, 169.000], ["M9", 105.060, 172.000], ["M9", 105.060, 175.000], ["M9", 105.060, 178.000], ["M9", 105.060, 181.000],
  ["M9", 117.660, 219.000], ["M9", 117.660, 222.000], ["M9", 117.660, 225.000], ["M9", 117.660, 228.000], ["M9", 117.660, 231.000], ["M9", 111.360, 219.000], ["M9", 111.360, 222.000], ["M9", 111.360, 225.000], ["M9", 111.360, 228.000], ["M9", 111.360, 231.000], ["M9", 105.060, 219.000], ["M9", 105.060, 222.000], ["M9", 105.060, 225.000], ["M9", 105.060, 228.000], ["M9", 105.060, 231.000],
  ["M9", 117.660, 269.000], ["M9", 117.660, 272.000], ["M9", 117.660, 275.000], ["M9", 117.660, 278.000], ["M9", 117.660, 281.000], ["M9", 111.360, 269.000], ["M9", 111.360, 272.000], ["M9", 111.360, 275.000], ["M9", 111.360, 278.000], ["M9", 111.360, 281.000], ["M9", 105.060, 269.000], ["M9", 105.060, 272.000], ["M9", 105.060, 275.000], ["M9", 105.060, 278.000], ["M9", 105.060, 281.000],
  ["M9", 117.660, 319.000], ["M9", 117.660, 322.000], ["M9", 117.660, 325.000], ["M9", 117.660, 328.000], ["M9", 117.660, 331.000], ["M9", 111.360, 319.000], ["M9", 111.360, 322.000], ["M9", 111.360, 325.000], ["M9", 111.360, 328.000], ["M9", 111.360, 331.000], ["M9", 105.060, 319.000], ["M9", 105.060, 322.000], ["M9", 105.060, 325.000], ["M9", 105.060, 328.000], ["M9", 105.060, 331.000],
  ["M9", 168.060, 19.000], ["M9", 168.060, 22.000], ["M9", 168.060, 25.000], ["M9", 168.060, 28.000], ["M9", 168.060, 31.000], ["M9", 161.760, 19.000], ["M9", 161.760, 22.000], ["M9", 161.760, 25.000], ["M9", 161.760, 28.000], ["M9", 161.760, 31.000], ["M9", 155.460, 19.000], ["M9", 155.460, 22.000], ["M9", 155.460, 25.000], ["M9", 155.460, 28.000], ["M9", 155.460, 31.000],
  ["M9", 168.060, 69.000], ["M9", 168.060, 72.000], ["M9", 168.060, 75.000], ["M9", 168.060, 78.000], ["M9", 168.060, 81.000], ["M9", 161.760, 69.000], ["M9", 161.760, 72.000], ["M9", 161.760, 75.000], ["M9", 161.760, 78.000], ["M9", 161.760, 81.000], ["M9", 155.460, 69.000], ["M9", 155.460, 72.000], ["M9", 155.460, 75.000], ["M9", 155.460, 78.000], ["M9", 155.460, 81.000],
  ["M9", 168.060, 119.000], ["M9", 168.060, 122.000], ["M9", 168.060, 125.000], ["M9", 168.060, 128.000], ["M9", 168.060, 131.000], ["M9", 161.760, 119.000], ["M9", 161.760, 122.000], ["M9", 161.760, 125.000], ["M9", 161.760, 128.000], ["M9", 161.760, 131.000], ["M9", 155.460, 119.000], ["M9", 155.460, 122.000], ["M9", 155.460, 125.000], ["M9", 155.460, 128.000], ["M9", 155.460, 131.000],
  ["M9", 168.060, 169.000], ["M9", 168.060, 172.000], ["M9", 168.060, 175.000], ["M9", 168.060, 178.000], ["M9", 168.060, 181.000], ["M9", 161.760, 169.000], ["M9", 161.760, 172.000], ["M9", 161.760, 175.000], ["M9", 161.760, 178.000], ["M9", 161.760, 181.000], ["M9", 155.460, 169.000], ["M9", 155.460, 172.000], ["M9", 155.460, 175.000], ["M9", 155.460, 178.000], ["M9", 155.460, 181.000],
  ["M9", 168.060, 219.000], ["M9", 168.060, 222.000], ["M9", 168.060, 225.000], ["M9", 168.060, 228.000], ["M9", 168.060, 231.000], ["M9", 161.760, 219.000], ["M9", 161.760, 222.000], ["M9", 161.760, 225.000], ["M9", 161.760, 228.000], ["M9", 161.760, 231.000], ["M9", 155.460, 219.000], ["M9", 155.460, 222.000], ["M9", 155.460, 225.000], ["M9", 155.460, 228.000], ["M9", 155.460, 231.000],
  ["M9", 168.060, 269.000], ["M9", 168.060, 272.000], ["M9", 168.060, 275.000], ["M9", 168.060, 278.000], ["M9", 168.060, 281.000], ["M9", 161.760, 269.000], ["M9", 161.760, 272.000], ["M9", 161.760, 275.000], ["M9", 161.760, 278.000], ["M9", 161.760, 281.000], ["M9", 155.460, 269.000], ["M9", 155.460, 272.000], ["M9", 155.460, 275.000], ["M9", 155.460, 278.000], ["M9", 155.460, 281.000],
  ["M9", 168.060, 319.000], ["M9", 168.060, 322.000], ["M9", 168.060, 325.000], ["M9", 168.060, 328.000], ["M9", 168.060, 331.000], ["M9", 161.760, 319.000], ["M9", 161.760, 322.000], ["M9", 161.760, 325.000], ["M9", 161.760, 328.000], ["M9", 161.760, 331.000], ["M9", 155.460, 319.000], ["M9", 155.460, 322.000], ["M9", 155.460, 325.000], ["M9", 155.460, 328.000], ["M9", 155.460, 331.000],
  ["M9", 218.460, 19.000], ["M9", 218.460, 22.000], ["M9", 218.460, 25.000], ["M9", 218.460, 28.000], ["M9", 218.460, 31.000], ["M9", 212.160, 19.000], ["M9", 212.160, 22.000], ["M9", 212.160, 25.000], ["M9", 212.160, 28.000], ["M9", 212.160, 31.000], ["M9", 205.860, 19.000], ["M9", 205.860, 22.000], ["M9", 205.860, 25.000], ["M9", 205.860, 28.000], ["M9", 205.860, 31.000],
  ["M9", 218.460, 69.000], ["M9", 218.460, 72.000], ["M9", 218.460, 75.000], ["M9", 218.460, 78.000], ["M9", 218.460, 81.000], ["M9", 212.160, 69.000], ["M9", 212.160, 72.000], ["M9", 212.160, 75.000], ["M9", 212.160, 78.000], ["M9", 212.160, 81.000], ["M9", 205.860, 69.000], ["M9", 205.860, 72.000], ["M9", 205.860, 75.000], ["M9", 205.860, 78.000], ["M9", 205.860, 81.000],
  ["M9", 218.460, 119.000], ["M9", 218.460, 122.000], ["M9", 218.460, 125.000], ["M9", 218.460, 128.000], ["M9", 218.460, 131.000], ["M9", 212.160, 119.000], ["M9", 212.160, 122.000], ["M9", 212.160, 125.000], ["M9", 212.160, 128.000], ["M9", 212.160, 131.000], ["M9", 205.860, 119.000], ["M9", 205.860, 122.000], ["M9", 205.860, 125.000], ["M9", 205.860, 128.000], ["M9", 205.860, 131.000],
  ["M9", 218.460, 169.000], ["M9", 218.460, 172.000], ["M9", 218.460, 175.000], ["M9", 218.460, 178.000], ["M9", 218.460, 181.000], ["M9", 212.160, 169.000], ["M9", 212.160, 172.000], ["M9", 212.160, 175.000], ["M9", 212.160, 178.000], ["M9", 212.160, 181.000], ["M9", 205.860, 169.000], ["M9", 205.860, 172.000], ["M9", 205.860, 175.000], ["M9", 205.860, 178.000], ["M9", 205.860, 181.000],
  ["M9", 218.460, 219.000], ["M9", 218.460, 222.000], ["M9", 218.460, 225.000], ["M9", 218.460, 228.000], ["M9", 218.460, 231.000], ["M9", 212.160, 219.000], ["M9", 212.160, 222.000], ["M9", 212.160, 225.000], ["M9", 212.160, 228.000], ["M9", 212.160, 231.000], ["M9", 205.860, 219.000], ["M9", 205.860, 222.000], ["M9", 205.860, 225.000], ["M9", 205.860, 228.000], ["M9", 205.860, 231.000],
  ["M9", 218.460, 269.000], ["M9", 218.460, 272.000], ["M9", 218.460, 275.000], ["M9", 218.460, 278.000], ["M9", 218.460, 281.000], ["M9", 212.160, 269.000], ["M9", 212.160, 272.000], ["M9", 212.160, 275.000], ["M9", 212.160, 278.000], ["M9", 212.160, 281.000], ["M9", 205.860, 269.000], ["M9", 205.860, 272.000], ["M9", 205.860, 275.000], ["M9", 205.860, 278.000], ["M9", 205.860, 281.000],
  ["M9", 218.460, 319.000], ["M9", 218.460, 322.000], ["M9", 218.460, 325.000], ["M9", 218.460, 328.000], ["M9", 218.460, 331.000], ["M9", 212.160, 319.000], ["M9", 212.160, 322.000], ["M9", 212.160, 325.000], ["M9", 212.160, 328.000], ["M9", 212.160, 331.000], ["M9", 205.860, 319.000], ["M9", 205.860, 322.000], ["M9", 205.860, 325.000], ["M9", 205.860, 328.000], ["M9", 205.860, 331.000],
  ["M9", 262.560, 19.000], ["M9", 262.560, 22.000], ["M9", 262.560, 25.000], ["M9", 262.560, 28.000], ["M9", 262.560, 31.000], ["M9", 256.260, 19.000], ["M9", 256.260, 22.000], ["M9", 256.260, 25.000], ["M9", 256.260, 28.000], ["M9", 256.260, 31.000],
  ["M9", 262.560, 69.000], ["M9", 262.560, 72.000], ["M9", 262.560, 75.000], ["M9", 262.560, 78.000], ["M9", 262.560, 81.000], ["M9", 256.260, 69.000], ["M9", 256.260, 72.000], ["M9", 256.260, 75.000], ["M9", 256.260, 78.000], ["M9", 256.260, 81.000],
  ["M9", 262.560, 119.000], ["M9", 262.560, 122.000], ["M9", 262.560, 125.000], ["M9", 262.560, 128.000], ["M9", 262.560, 131.000], ["M9", 256.260, 119.000], ["M9", 256.260, 122.000], ["M9", 256.260, 125.000], ["M9", 256.260, 128.000], ["M9", 256.260, 131.000],
  ["M9", 262.560, 169.000], ["M9", 262.560, 172.000], ["M9", 262.560, 175.000], ["M9", 262.560, 178.000], ["M9", 262.560, 181.000], ["M9", 256.260, 169.000], ["M9", 256.260, 172.000], ["M9", 256.260, 175.000], ["M9", 256.260, 178.000], ["M9", 256.260, 181.000],
  ["M9", 262.560, 219.000], ["M9", 262.560, 222.000], ["M9", 262.560, 225.000], ["M9", 262.560, 228.000], ["M9", 262.560, 231.000], ["M9", 256.260, 219.000], ["M9", 256.260, 222.000], ["M9", 256.260, 225.000], ["M9", 256.260, 228.000], ["M9", 256.260, 231.000],
  ["M9", 262.560, 269.000], ["M9", 262.560, 272.000], ["M9", 262.560, 275.000], ["M9", 262.560, 278.000], ["M9", 262.560, 281.000], ["M9", 256.260, 269.000], ["M9", 256.260, 272.000], ["M9", 256.260, 275.000], ["M9", 256.260, 278.000], ["M9", 256.260, 281.000],
  ["M9", 262.560, 319.000], ["M9", 262.560, 322.000], ["M9", 262.560, 325.000], ["M9", 262.560, 328.000], ["M9", 262.560, 331.000], ["M9", 256.260, 319.000], ["M9", 256.260, 322.000], ["M9", 256.260, 325.000], ["M9", 256.260, 328.000], ["M9", 256.260, 331.000],
  ["M9", 312.960, 19.000], ["M9", 312.960, 22.000], ["M9", 312.960, 25.000], ["M9", 312.960, 28.000], ["M9", 312.960, 31.000], ["M9", 306.660, 19.000], ["M9", 306.660, 22.000], ["M9", 306.660, 25.000], ["M9", 306.660, 28.000], ["M9", 306.660, 31.000],
  ["M9", 312.960, 69.000], ["M9", 312.960, 72.000], ["M9", 312.960, 75.000], ["M9", 312.960, 78.000], ["M9", 312.960, 81.000], ["M9", 306.660, 69.000], ["M9", 306.660, 72.000], ["M9", 306.660, 75.000], ["M9", 306.660, 78.000], ["M9", 306.660, 81.000],
  ["M9", 312.960, 119.000], ["M9", 312.960, 122.000], ["M9", 312.960, 125.000], ["M9", 312.960, 128.000], ["M9", 312.960, 131.000], ["M9", 306.660, 119.000], ["M9", 306.660, 122.000], ["M9", 306.660, 125.000], ["M9", 306.660, 128.000], ["M9", 306.660, 131.000],
  ["M9", 312.960, 169.000], ["M9", 312.960, 172.000], ["M9", 312.960, 175.000], ["M9", 312.960, 178.000], ["M9", 312.960, 181.000], ["M9", 306.660, 169.000], ["M9", 306.660, 172.000], ["M9", 306.660, 175.000], ["M9", 306.660, 178.000], ["M9", 306.660, 181.000],
  ["M9", 312.960, 219.000], ["M9", 312.960, 222.000], ["M9", 312.960, 225.000], ["M9", 312.960, 228.000], ["M9", 312.960, 231.000], ["M9", 306.660, 219.000], ["M9", 306.660, 222.000], ["M9", 306.660, 225.000], ["M9", 306.660, 228.000], ["M9", 306.660, 231.000],
  ["M9", 312.960, 269.000], ["M9", 312.960, 272.000], ["M9", 312.960, 275.000], ["M9", 312.960, 278.000], ["M9", 312.960, 281.000], ["M9", 306.660, 269.000], ["M9", 306.660, 272.000], ["M9", 306.660, 275.000], ["M9", 306.660, 278.000], ["M9", 306.660, 281.000],
  ["M9", 312.960, 319.000], ["M9", 312.960, 322.000], ["M9", 312.960, 325.000], ["M9", 312.960, 328.000], ["M9", 312.960, 331.000], ["M9", 306.660, 319.000], ["M9", 306.660, 322.000], ["M9", 306.660, 325.000], ["M9", 306.660, 328.000], ["M9", 306.660, 331.000],
]
sources.VSS = [
  ["M9", 39.660, 44.000], ["M9", 39.660, 47.000], ["M9", 39.660, 50.000], ["M9", 39.660, 53.000], ["M9", 39.660, 56.000], ["M9", 33.360, 44.000], ["M9", 33.360, 47.000], ["M9", 33.360, 50.000], ["M9", 33.360, 53.000], ["M9", 33.360, 56.000],
  ["M9", 39.660, 94.000], ["M9", 39.660, 97.000], ["M9", 39.660, 100.000], ["M9", 39.660, 103.000], ["M9", 39.660, 106.000], ["M9", 33.360, 94.000], ["M9", 33.360, 97.000], ["M9", 33.360, 100.000], ["M9", 33.360, 103.000], ["M9", 33.360, 106.000],
  ["M9", 39.660, 144.000], ["M9", 39.660, 147.000], ["M9", 39.660, 150.000], ["M9", 39.660, 153.000], ["M9", 39.660, 156.000], ["M9", 33.360, 144.000], ["M9", 33.360, 147.000], ["M9", 33.360, 150.000], ["M9", 33.360, 153.000], ["M9", 33.360, 156.000],
  ["M9", 39.660, 194.000], ["M9", 39.660, 197.000], ["M9", 39.660, 200.000], ["M9", 39.660, 203.000], ["M9", 39.660, 206.000], ["M9", 33.360, 194.000], ["M9", 33.360, 197.000], ["M9", 33.360, 200.000], ["M9", 33.360, 203.000], ["M9", 33.360, 206.000],
  ["M9", 39.660, 244.000], ["M9", 39.660, 247.000], ["M9", 39.660, 250.000], ["M9", 39.660, 253.000], ["M9", 39.660, 256.000], ["M9", 33.360, 244.000], ["M9", 33.360, 247.000], ["M9", 33.360, 250.000], ["M9", 33.360, 253.000], ["M9", 33.360, 256.000],
  ["M9", 39.660, 294.000], ["M9", 39.660, 297.000], ["M9", 39.660, 300.000], ["M9", 39.660, 303.000], ["M9", 39.660, 306.000], ["M9", 33.360, 294.000], ["M9", 33.360, 297.000], ["M9", 33.360, 300.000], ["M9", 33.360, 303.000], ["M9", 33.360, 306.000],
  ["M9", 90.060, 44.000], ["M9", 90.060, 47.000], ["M9", 90.060, 50.000], ["M9", 90.060, 53.000], ["M9", 90.060, 56.000], ["M9", 83.760, 44.000], ["M9", 83.760, 47.000], ["M9", 83.760, 50.000], ["M9", 83.760, 53.000], ["M9", 83.760, 56.000],
  ["M9", 90.060, 94.000], ["M9", 90.060, 97.000], ["M9", 90.060, 100.000], ["M9", 90.060, 103.000], ["M9", 90.060, 106.000], ["M9", 83.760, 94.000], ["M9", 83.760, 97.000], ["M9", 83.760, 100.000], ["M9", 83.760, 103.000], ["M9", 83.760, 106.000],
  ["M9", 90.060, 144.000], ["M9", 90.060, 147.000], ["M9", 90.060, 150.000], ["M9", 90.060, 153.000], ["M9", 90.060, 156.000], ["M9", 83.760, 144.000], ["M9", 83.760, 147.000], ["M9", 83.760, 150.000], ["M9", 83.760, 153.000], ["M9", 83.760, 156.000],
  ["M9", 90.060, 194.000], ["M9", 90.060, 197.000], ["M9", 90.060, 200.000], ["M9", 90.060, 203.000], ["M9", 90.060, 206.000], ["M9", 83.760, 194.000], ["M9", 83.760, 197.000], ["M9", 83.760, 200.000], ["M9", 83.760, 203.000], ["M9", 83.760, 206.000],
  ["M9", 90.060, 244.000], ["M9", 90.060, 247.000], ["M9", 90.060, 250.000], ["M9", 90.060, 253.000], ["M9", 90.060, 256.000], ["M9", 83.760, 244.000], ["M9", 83.760, 247.000], ["M9", 83.760, 250.000], ["M9", 83.760, 253.000], ["M9", 83.760, 256.000],
  ["M9", 90.060, 294.000], ["M9", 90.060, 297.000], ["M9", 90.060, 300.000], ["M9", 90.060, 303.000], ["M9", 90.060, 306.000], ["M9", 83.760, 294.000], ["M9", 83.760, 297.000], ["M9", 83.760, 300.000], ["M9", 83.760, 303.000], ["M9", 83.760, 306.000],
  ["M9", 140.460, 44.000], ["M9", 140.460, 47.000], ["M9", 140.460, 50.000], ["M9", 140.460, 53.000], ["M9", 140.460, 56.000], ["M9", 134.160, 44.000], ["M9", 134.160, 47.000], ["M9", 134.160, 50.000], ["M9", 134.160, 53.000], ["M9", 134.160, 56.000], ["M9", 127.860, 44.000], ["M9", 127.860, 47.000], ["M9", 127.860, 50.000], ["M9", 127.860, 53.000], ["M9", 127.860, 56.000],
  ["M9", 140.460, 94.000], ["M9", 140.460, 97.000], ["M9", 140.460, 100.000], ["M9", 140.460, 103.000], ["M9", 140.460, 106.000], ["M9", 134.160, 94.000], ["M9", 134.160, 97.000], ["M9", 134.160, 100.000], ["M9", 134.160, 103.000], ["M9", 134.160, 106.000], ["M9", 127.860, 94.000], ["M9", 127.860, 97.000], ["M9", 127.860, 100.000], ["M9", 127.860, 103.000], ["M9", 127.860, 106.000],
  ["M9", 140.460, 144.000], ["M9", 140.460, 147.000], ["M9", 140.460, 150.000], ["M9", 140.460, 153.000], ["M9", 140.460, 156.000], ["M9", 134.160, 144.000], ["M9", 134.160, 147.000], ["M9", 134.160, 150.000], ["M9", 134.160, 153.000], ["M9", 134.160, 156.000], ["M9", 127.860, 144.000], ["M9", 127.860, 147.000], ["M9", 127.860, 150.000], ["M9", 127.860, 153.000], ["M9", 127.860, 156.000],
  ["M9", 140.460, 194.000], ["M9", 140.460, 197.000], ["M9", 140.460, 200.000], ["M9", 140.460, 203.000], ["M9", 140.460, 206.000], ["M9", 134.160, 194.000], ["M9", 134.160, 197.000], ["M9", 134.160, 200.000], ["M9", 134.160, 203.000], ["M9", 134.160, 206.000], ["M9", 127.860, 194.000], ["M9", 127.860, 197.000], ["M9", 127.860, 200.000], ["M9", 127.860, 203.000], ["M9", 127.860, 206.000],
  ["M9", 140.460, 244.000], ["M9", 140.460, 247.000], ["M9", 140.460, 250.000], ["M9", 140.460, 253.000], ["M9", 140.460, 256.000], ["M9", 134.160, 244.000], ["M9", 134.160, 247.000], ["M9", 134.160, 250.000], ["M9", 134.160, 253.000], ["M9", 134.160, 256.000], ["M9", 127.860, 244.000], ["M9", 127.860, 247.000], ["M9", 127.860, 250.000], ["M9", 127.860, 253.000], ["M9", 127.860, 256.000],
  ["M9", 140.460, 294.000], ["M9", 140.460, 297.000], ["M9", 140.460, 300.000], ["M9", 140.460, 303.000], ["M9", 140.460, 306.000], ["M9", 134.160, 294.000], ["M9", 134.160, 297.000], ["M9", 134.160, 300.000], ["M9", 134.160, 303.000], ["M9", 134.160, 306.000], ["M9", 127.860, 294.000], ["M9", 127.860, 297.000], ["M9", 127.860, 300.000], ["M9", 127.860, 303.000], ["M9", 127.860, 306.000],
  ["M9", 190.860, 44.000], ["M9", 190.860, 47.000], ["M9", 190.860, 50.000], ["M9", 190.860, 53.000], ["M9", 190.860, 56.000], ["M9", 184.560, 44.000], ["M9", 184.560, 47.000], ["M9", 184.560, 50.000], ["M9", 184.560, 53.000], ["M9", 184.560, 56.000], ["M9", 178.260, 44.000], ["M9", 178.260, 47.000], ["M9", 178.260, 50.000], ["M9", 178.260, 53.000], ["M9", 178.260, 56.000],
  ["M9", 190.860, 94.000], ["M9", 190.860, 97.000], ["M9", 190.860, 100.000], ["M9", 190.860, 103.000], ["M9", 190.860, 106.000], ["M9", 184.560, 94.000], ["M9", 184.560, 97.000], ["M9", 184.560, 100.000], ["M9", 184.560, 103.000], ["M9", 184.560, 106.000], ["M9", 178.260, 94.000], ["M9", 178.260, 97.000], ["M9", 178.260, 100.000], ["M9", 178.260, 103.000], ["M9", 178.260, 106.000],
  ["M9", 190.860, 144.000], ["M9", 190.860, 147.000], ["M9", 190.860, 150.000], ["M9", 190.860, 153.000], ["M9", 190.860, 156.000], ["M9", 184.560, 144.000], ["M9", 184.560, 147.000], ["M9", 184.560, 150.000], ["M9", 184.560, 153.000], ["M9", 184.560, 156.000], ["M9", 178.260, 144.000], ["M9", 178.260, 147.000], ["M9", 178.260, 150.000], ["M9", 178.260, 153.000], ["M9", 178.260, 156.000],
  ["M9", 190.860, 194.000], ["M9", 190.860, 197.000], ["M9", 190.860, 200.000], ["M9", 190.860, 203.000], ["M9", 190.860, 206.000], ["M9", 184.560, 194.000], ["M9", 184.560, 197.000], ["M9", 184.560, 200.000], ["M9", 184.560, 203.000], ["M9", 184.560, 206.000], ["M9", 178.260, 194.000], ["M9", 178.260, 197.000], ["M9", 178.260, 200.000], ["M9", 178.260, 203.000], ["M9", 178.260, 206.000],
  ["M9", 190.860, 244.000], ["M9", 190.860, 247.000], ["M9", 190.860, 250.000], ["M9", 190.860, 253.000], ["M9", 190.860, 256.000], ["M9", 184.560, 244.000], ["M9", 184.560, 247.000], ["M9", 184.560, 250.000], ["M9", 184.560, 253.000], ["M9", 184.560, 256.000], ["M9", 178.260, 244.000], ["M9", 178.260, 247.000], ["M9", 178.260, 250.000], ["M9", 178.260, 253.000], ["M9", 178.260, 256.000],
  ["M9", 190.860, 294.000], ["M9", 190.860, 297.000], ["M9", 190.860, 300.000], ["M9", 190.860, 303.000], ["M9", 190.860, 306.000], ["M9", 184.560, 294.000], ["M9", 184.560, 297.000], ["M9", 184.560, 300.000], ["M9", 184.560, 303.000], ["M9", 184.560, 306.000], ["M9", 178.260, 294.000], ["M9", 178.260, 297.000], ["M9", 178.260, 300.000], ["M9", 178.260, 303.000], ["M9", 178.260, 306.000],
  ["M9", 241.260, 44.000], ["M9", 241.260, 47.000], ["M9", 241.260, 50.000], ["M9", 241.260, 53.000], ["M9", 241.260, 56.000], ["M9", 234.960, 44.000], ["M9", 234.960, 47.000], ["M9", 234.960, 50.000], ["M9", 234.960, 53.000], ["M9", 234.960, 56.000], ["M9", 228.660, 44.000], ["M9", 228.660, 47.000], ["M9", 228.660, 50.000], ["M9", 228.660, 53.000], ["M9", 228.660, 56.000],
  ["M9", 241.260, 94.000], ["M9", 241.260, 97.000], ["M9", 241.260, 100.000], ["M9", 241.260, 103.000], ["M9", 241.260, 106.000], ["M9", 234.960, 94.000], ["M9", 234.960, 97.000], ["M9", 234.960, 100.000], ["M9", 234.960, 103.000], ["M9", 234.960, 106.000], ["M9", 228.660, 94.000], ["M9", 228.660, 97.000], ["M9", 228.660, 100.000], ["M9", 228.660, 103.000], ["M9", 228.660, 106.000],
  ["M9", 241.260, 144.000], ["M9", 241.260, 147.000], ["M9", 241.260, 150.000], ["M9", 241.260, 153.000], ["M9", 241.260, 156.000], ["M9", 234.960, 144.000], ["M9", 234.960, 147.000], ["M9", 234.960, 150.000], ["M9", 234.960, 153.000], ["M9", 234.960, 156.000], ["M9", 228.660, 144.000], ["M9", 228.660, 147.000], ["M9", 228.660, 150.000], ["M9", 228.660, 153.000], ["M9", 228.660, 156.000],
  ["M9", 241.260, 194.000], ["M9", 241.260, 197.000], ["M9", 241.260, 200.000], ["M9", 241.260, 203.000], ["M9", 241.260, 206.000], ["M9", 234.960, 194.000], ["M9", 234.960, 197.000], ["M9", 234.960, 200.000], ["M9", 234.960, 203.000], ["M9", 234.960, 206.000], ["M9", 228.660, 194.000], ["M9", 228.660, 197.000], ["M9", 228.660, 200.000], ["M9", 228.660, 203.000], ["M9", 228.660, 206.000],
  ["M9", 241.260, 244.000], ["M9", 241.260, 247.000], ["M9", 241.260, 250.000], ["M9", 241.260, 253.000], ["M9", 241.260, 256.000], ["M9", 234.960, 244.000], ["M9", 234.960, 247.000], ["M9", 234.960, 250.000], ["M9", 234.960, 253.000], ["M9", 234.960, 256.000], ["M9", 228.660, 244.000], ["M9", 228.660, 247.000], ["M9", 228.660, 250.000], ["M9", 228.660, 253.000], ["M9", 228.660, 256.000],
  ["M9", 241.260, 294.000], ["M9", 241.260, 297.000], ["M9", 241.260, 300.000], ["M9", 241.260, 303.000], ["M9", 241.260, 306.000], ["M9", 234.960, 294.000], ["M9", 234.960, 297.000], ["M9", 234.960, 300.000], ["M9", 234.960, 303.000], ["M9", 234.960, 306.000], ["M9", 228.660, 294.000], ["M9", 228.660, 297.000], ["M9", 228.660, 300.000], ["M9", 228.660, 303.000], ["M9", 228.660, 306.000],
  ["M9", 291.660, 44.000], ["M9", 291.660, 47.000], ["M9", 291.660, 50.000], ["M9", 291.660, 53.000], ["M9", 291.660, 56.000], ["M9", 285.360, 44.000], ["M9", 285.360, 47.000], ["M9", 285.360, 50.000], ["M9", 285.360, 53.000], ["M9", 285.360, 56.000], ["M9", 279.060, 44.000], ["M9", 279.060, 47.000], ["M9", 279.060, 50.000], ["M9", 279.060, 53.000], ["M9", 279.060, 56.000],
  ["M9", 291.660, 94.000], ["M9", 291.660, 97.000], ["M9", 291.660, 100.000], ["M9", 291.660, 103.000], ["M9", 291.660, 106.000], ["M9", 285.360, 94.000], ["M9", 285.360, 97.000], ["M9", 285.360, 100.000], ["M9", 285.360, 103.000], ["M9", 285.360, 106.000], ["M9", 279.060, 94.000], ["M9", 279.060, 97.000], ["M9", 279.060, 100.000], ["M9", 279.060, 103.000], ["M9", 279.060, 106.000],
  ["M9", 291.660, 144.000], ["M9", 291.660, 147.000], ["M9", 291.660, 150.000], ["M9", 291.660, 153.000], ["M9", 291.660, 156.000], ["M9", 285.360, 144.000], ["M9", 285.360, 147.000], ["M9", 285.360, 150.000], ["M9", 285.360, 153.000], ["M9", 285.360, 156.000], ["M9", 279.060, 144.000], ["M9", 279.060, 147.000], ["M9", 279.060, 150.000], ["M9", 279.060, 153.000], ["M9", 279.060, 156.000],
  ["M9", 291.660, 194.000], ["M9", 291.660, 197.000], ["M9", 291.660, 200.000], ["M9", 291.660, 203.000], ["M9", 291.660, 206.000], ["M9", 285.360, 194.000], ["M9", 285.360, 197.000], ["M9", 285.360, 200.000], ["M9", 285.360, 203.000], ["M9", 285.360, 206.000], ["M9", 279.060, 194.000], ["M9", 279.060, 197.000], ["M9", 279.060, 200.000], ["M9", 279.060, 203.000], ["M9", 279.060, 206.000],
  ["M9", 291.660, 244.000], ["M9", 291.660, 247.000], ["M9", 291.660, 250.000], ["M9", 291.660, 253.000], ["M9", 291.660, 256.000], ["M9", 285.360, 244.000], ["M9", 285.360, 247.000], ["M9", 285.360, 250.000], ["M9", 285.360, 253.000], ["M9", 285.360, 256.000], ["M9", 279.060, 244.000], ["M9", 279.060, 247.000], ["M9", 279.060, 250.000], ["M9", 279.060, 253.000], ["M9", 279.060, 256.000],
  ["M9", 291.660, 294.000], ["M9", 291.660, 297.000], ["M9", 291.660, 300.000], ["M9", 291.660, 303.000], ["M9", 291.660, 306.000], ["M9", 285.360, 294.000], ["M9", 285.360, 297.000], ["M9", 285.360, 300.000], ["M9", 285.360, 303.000], ["M9", 285.360, 306.000], ["M9", 279.060, 294.000], ["M9", 279.060, 297.000], ["M9", 279.060, 300.000], ["M9", 279.060, 303.000], ["M9", 279.060, 306.000],
  ["M9", 342.060, 44.000], ["M9", 342.060, 47.000], ["M9", 342.060, 50.000], ["M9", 342.060, 53.000], ["M9", 342.060, 56.000], ["M9", 335.760, 44.000], ["M9", 335.760, 47.000], ["M9", 335.760, 50.000], ["M9", 335.760, 53.000], ["M9", 335.760, 56.000], ["M9", 329.460, 44.000], ["M9", 329.460, 47.000], ["M9", 329.460, 50.000], ["M9", 329.460, 53.000], ["M9", 329.460, 56.000],
  ["M9", 342.060, 94.000], ["M9", 342.060, 97.000], ["M9", 342.060, 100.000], ["M9", 342.060, 103.000], ["M9", 342.060, 106.000], ["M9", 335.760, 94.000], ["M9", 335.760, 97.000], ["M9", 335.760, 100.000], ["M9", 335.760, 103.000], ["M9", 335.760, 106.000], ["M9", 329.460, 94.000], ["M9", 329.460, 97.000], ["M9", 329.460, 100.000], ["M9", 329.460, 103.000], ["M9", 329.460, 106.000],
  ["M9", 342.060, 144.000], ["M9", 342.060, 147.000], ["M9", 342.060, 150.000], ["M9", 342.060, 153.000], ["M9", 342.060, 156.000], ["M9", 335.760, 144.000], ["M9", 335.760, 147.000], ["M9", 335.760, 150.000], ["M9", 335.760, 153.000], ["M9", 335.760, 156.000], ["M9", 329.460, 144.000], ["M9", 329.460, 147.000], ["M9", 329.460, 150.000], ["M9", 329.460, 153.000], ["M9", 329.460, 156.000],
  ["M9", 342.060, 194.000], ["M9", 342.060, 197.000], ["M9", 342.060, 200.000], ["M9", 342.060, 203.000], ["M9", 342.060, 206.000], ["M9", 335.760, 194.000], ["M9", 335.760, 197.000], ["M9", 335.760, 200.000], ["M9", 335.760, 203.000], ["M9", 335.760, 206.000], ["M9", 329.460, 194.000], ["M9", 329.460, 197.000], ["M9", 329.460, 200.000], ["M9", 329.460, 203.000], ["M9", 329.460, 206.000],
  ["M9", 342.060, 244.000], ["M9", 342.060, 247.000], ["M9", 342.060, 250.000], ["M9", 342.060, 253.000], ["M9", 342.060, 256.000], ["M9", 335.760, 244.000], ["M9", 335.760, 247.000], ["M9", 335.760, 250.000], ["M9", 335.760, 253.000], ["M9", 335.760, 256.000], ["M9", 329.460, 244.000], ["M9", 329.460, 247.000], ["M9", 329.460, 250.000], ["M9", 329.460, 253.000], ["M9", 329.460, 256.000],
  ["M9", 342.060, 294.000], ["M9", 342.060, 297.000], ["M9", 342.060, 300.000], ["M9", 342.060, 303.000], ["M9", 342.060, 306.000], ["M9", 335.760, 294.000], ["M9", 335.760, 297.000], ["M9", 335.760, 300.000], ["M9", 335.760, 303.000], ["M9", 335.760, 306.000], ["M9", 329.460, 294.000], ["M9", 329.460, 297.000], ["M9", 329.460, 300.000], ["M9", 329.460, 303.000], ["M9", 329.460, 306.000],
]
