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
reason = "outside reset pins, each synchronized in its own domain"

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
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.received", "u_status_sync.request", "u_status_sync.acknowledge", "u_status_sync.running"]
reason = "request and acknowledge of the four-phase handshakes between pclk and clk, and the clk side's running flag, each through a two-stage synchronizer"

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
# 25 um east and north of the VDD pads. Each pad feeds the M9 strap under it at five
# points 3 um apart. flow/snoop_filter/power_sources.tcl writes these lists from the
# routed top, and they must be written again when the outline changes.
[power]
sources.VDD = [
  ["M9", 10.160, 19.000], ["M9", 10.160, 22.000], ["M9", 10.160, 25.000], ["M9", 10.160, 28.000], ["M9", 10.160, 31.000],
  ["M9", 10.160, 69.000], ["M9", 10.160, 72.000], ["M9", 10.160, 75.000], ["M9", 10.160, 78.000], ["M9", 10.160, 81.000],
  ["M9", 10.160, 119.000], ["M9", 10.160, 122.000], ["M9", 10.160, 125.000], ["M9", 10.160, 128.000], ["M9", 10.160, 131.000],
  ["M9", 10.160, 169.000], ["M9", 10.160, 172.000], ["M9", 10.160, 175.000], ["M9", 10.160, 178.000], ["M9", 10.160, 181.000],
  ["M9", 10.160, 219.000], ["M9", 10.160, 222.000], ["M9", 10.160, 225.000], ["M9", 10.160, 228.000], ["M9", 10.160, 231.000],
  ["M9", 10.160, 269.000], ["M9", 10.160, 272.000], ["M9", 10.160, 275.000], ["M9", 10.160, 278.000], ["M9", 10.160, 281.000],
  ["M9", 10.160, 319.000], ["M9", 10.160, 322.000], ["M9", 10.160, 325.000], ["M9", 10.160, 328.000], ["M9", 10.160, 331.000],
  ["M9", 60.560, 19.000], ["M9", 60.560, 22.000], ["M9", 60.560, 25.000], ["M9", 60.560, 28.000], ["M9", 60.560, 31.000],
  ["M9", 60.560, 69.000], ["M9", 60.560, 72.000], ["M9", 60.560, 75.000], ["M9", 60.560, 78.000], ["M9", 60.560, 81.000],
  ["M9", 60.560, 119.000], ["M9", 60.560, 122.000], ["M9", 60.560, 125.000], ["M9", 60.560, 128.000], ["M9", 60.560, 131.000],
  ["M9", 60.560, 169.000], ["M9", 60.560, 172.000], ["M9", 60.560, 175.000], ["M9", 60.560, 178.000], ["M9", 60.560, 181.000],
  ["M9", 60.560, 219.000], ["M9", 60.560, 222.000], ["M9", 60.560, 225.000], ["M9", 60.560, 228.000], ["M9", 60.560, 231.000],
  ["M9", 60.560, 269.000], ["M9", 60.560, 272.000], ["M9", 60.560, 275.000], ["M9", 60.560, 278.000], ["M9", 60.560, 281.000],
  ["M9", 60.560, 319.000], ["M9", 60.560, 322.000], ["M9", 60.560, 325.000], ["M9", 60.560, 328.000], ["M9", 60.560, 331.000],
  ["M9", 110.960, 19.000], ["M9", 110.960, 22.000], ["M9", 110.960, 25.000], ["M9", 110.960, 28.000], ["M9", 110.960, 31.000],
  ["M9", 110.960, 69.000], ["M9", 110.960, 72.000], ["M9", 110.960, 75.000], ["M9", 110.960, 78.000], ["M9", 110.960, 81.000],
  ["M9", 110.960, 119.000], ["M9", 110.960, 122.000], ["M9", 110.960, 125.000], ["M9", 110.960, 128.000], ["M9", 110.960, 131.000],
  ["M9", 110.960, 169.000], ["M9", 110.960, 172.000], ["M9", 110.960, 175.000], ["M9", 110.960, 178.000], ["M9", 110.960, 181.000],
  ["M9", 110.960, 219.000], ["M9", 110.960, 222.000], ["M9", 110.960, 225.000], ["M9", 110.960, 228.000], ["M9", 110.960, 231.000],
  ["M9", 110.960, 269.000], ["M9", 110.960, 272.000], ["M9", 110.960, 275.000], ["M9", 110.960, 278.000], ["M9", 110.960, 281.000],
  ["M9", 110.960, 319.000], ["M9", 110.960, 322.000], ["M9", 110.960, 325.000], ["M9", 110.960, 328.000], ["M9", 110.960, 331.000],
  ["M9", 161.360, 19.000], ["M9", 161.360, 22.000], ["M9", 161.360, 25.000], ["M9", 161.360, 28.000], ["M9", 161.360, 31.000],
  ["M9", 161.360, 69.000], ["M9", 161.360, 72.000], ["M9", 161.360, 75.000], ["M9", 161.360, 78.000], ["M9", 161.360, 81.000],
  ["M9", 161.360, 119.000], ["M9", 161.360, 122.000], ["M9", 161.360, 125.000], ["M9", 161.360, 128.000], ["M9", 161.360, 131.000],
  ["M9", 161.360, 169.000], ["M9", 161.360, 172.000], ["M9", 161.360, 175.000], ["M9", 161.360, 178.000], ["M9", 161.360, 181.000],
  ["M9", 161.360, 219.000], ["M9", 161.360, 222.000], ["M9", 161.360, 225.000], ["M9", 161.360, 228.000], ["M9", 161.360, 231.000],
  ["M9", 161.360, 269.000], ["M9", 161.360, 272.000], ["M9", 161.360, 275.000], ["M9", 161.360, 278.000], ["M9", 161.360, 281.000],
  ["M9", 161.360, 319.000], ["M9", 161.360, 322.000], ["M9", 161.360, 325.000], ["M9", 161.360, 328.000], ["M9", 161.360, 331.000],
  ["M9", 211.760, 19.000], ["M9", 211.760, 22.000], ["M9", 211.760, 25.000], ["M9", 211.760, 28.000], ["M9", 211.760, 31.000],
  ["M9", 211.760, 69.000], ["M9", 211.760, 72.000], ["M9", 211.760, 75.000], ["M9", 211.760, 78.000], ["M9", 211.760, 81.000],
  ["M9", 211.760, 119.000], ["M9", 211.760, 122.000], ["M9", 211.760, 125.000], ["M9", 211.760, 128.000], ["M9", 211.760, 131.000],
  ["M9", 211.760, 169.000], ["M9", 211.760, 172.000], ["M9", 211.760, 175.000], ["M9", 211.760, 178.000], ["M9", 211.760, 181.000],
  ["M9", 211.760, 219.000], ["M9", 211.760, 222.000], ["M9", 211.760, 225.000], ["M9", 211.760, 228.000], ["M9", 211.760, 231.000],
  ["M9", 211.760, 269.000], ["M9", 211.760, 272.000], ["M9", 211.760, 275.000], ["M9", 211.760, 278.000], ["M9", 211.760, 281.000],
  ["M9", 211.760, 319.000], ["M9", 211.760, 322.000], ["M9", 211.760, 325.000], ["M9", 211.760, 328.000], ["M9", 211.760, 331.000],
  ["M9", 262.160, 19.000], ["M9", 262.160, 22.000], ["M9", 262.160, 25.000], ["M9", 262.160, 28.000], ["M9", 262.160, 31.000],
  ["M9", 262.160, 69.000], ["M9", 262.160, 72.000], ["M9", 262.160, 75.000], ["M9", 262.160, 78.000], ["M9", 262.160, 81.000],
  ["M9", 262.160, 119.000], ["M9", 262.160, 122.000], ["M9", 262.160, 125.000], ["M9", 262.160, 128.000], ["M9", 262.160, 131.000],
  ["M9", 262.160, 169.000], ["M9", 262.160, 172.000], ["M9", 262.160, 175.000], ["M9", 262.160, 178.000], ["M9", 262.160, 181.000],
  ["M9", 262.160, 219.000], ["M9", 262.160, 222.000], ["M9", 262.160, 225.000], ["M9", 262.160, 228.000], ["M9", 262.160, 231.000],
  ["M9", 262.160, 269.000], ["M9", 262.160, 272.000], ["M9", 262.160, 275.000], ["M9", 262.160, 278.000], ["M9", 262.160, 281.000],
  ["M9", 262.160, 319.000], ["M9", 262.160, 322.000], ["M9", 262.160, 325.000], ["M9", 262.160, 328.000], ["M9", 262.160, 331.000],
  ["M9", 312.560, 19.000], ["M9", 312.560, 22.000], ["M9", 312.560, 25.000], ["M9", 312.560, 28.000], ["M9", 312.560, 31.000],
  ["M9", 312.560, 69.000], ["M9", 312.560, 72.000], ["M9", 312.560, 75.000], ["M9", 312.560, 78.000], ["M9", 312.560, 81.000],
  ["M9", 312.560, 119.000], ["M9", 312.560, 122.000], ["M9", 312.560, 125.000], ["M9", 312.560, 128.000], ["M9", 312.560, 131.000],
  ["M9", 312.560, 169.000], ["M9", 312.560, 172.000], ["M9", 312.560, 175.000], ["M9", 312.560, 178.000], ["M9", 312.560, 181.000],
  ["M9", 312.560, 219.000], ["M9", 312.560, 222.000], ["M9", 312.560, 225.000], ["M9", 312.560, 228.000], ["M9", 312.560, 231.000],
  ["M9", 312.560, 269.000], ["M9", 312.560, 272.000], ["M9", 312.560, 275.000], ["M9", 312.560, 278.000], ["M9", 312.560, 281.000],
  ["M9", 312.560, 319.000], ["M9", 312.560, 322.000], ["M9", 312.560, 325.000], ["M9", 312.560, 328.000], ["M9", 312.560, 331.000],
]
sources.VSS = [
  ["M9", 33.360, 44.000], ["M9", 33.360, 47.000], ["M9", 33.360, 50.000], ["M9", 33.360, 53.000], ["M9", 33.360, 56.000],
  ["M9", 33.360, 94.000], ["M9", 33.360, 97.000], ["M9", 33.360, 100.000], ["M9", 33.360, 103.000], ["M9", 33.360, 106.000],
  ["M9", 33.360, 144.000], ["M9", 33.360, 147.000], ["M9", 33.360, 150.000], ["M9", 33.360, 153.000], ["M9", 33.360, 156.000],
  ["M9", 33.360, 194.000], ["M9", 33.360, 197.000], ["M9", 33.360, 200.000], ["M9", 33.360, 203.000], ["M9", 33.360, 206.000],
  ["M9", 33.360, 244.000], ["M9", 33.360, 247.000], ["M9", 33.360, 250.000], ["M9", 33.360, 253.000], ["M9", 33.360, 256.000],
  ["M9", 33.360, 294.000], ["M9", 33.360, 297.000], ["M9", 33.360, 300.000], ["M9", 33.360, 303.000], ["M9", 33.360, 306.000],
  ["M9", 83.760, 44.000], ["M9", 83.760, 47.000], ["M9", 83.760, 50.000], ["M9", 83.760, 53.000], ["M9", 83.760, 56.000],
  ["M9", 83.760, 94.000], ["M9", 83.760, 97.000], ["M9", 83.760, 100.000], ["M9", 83.760, 103.000], ["M9", 83.760, 106.000],
  ["M9", 83.760, 144.000], ["M9", 83.760, 147.000], ["M9", 83.760, 150.000], ["M9", 83.760, 153.000], ["M9", 83.760, 156.000],
  ["M9", 83.760, 194.000], ["M9", 83.760, 197.000], ["M9", 83.760, 200.000], ["M9", 83.760, 203.000], ["M9", 83.760, 206.000],
  ["M9", 83.760, 244.000], ["M9", 83.760, 247.000], ["M9", 83.760, 250.000], ["M9", 83.760, 253.000], ["M9", 83.760, 256.000],
  ["M9", 83.760, 294.000], ["M9", 83.760, 297.000], ["M9", 83.760, 300.000], ["M9", 83.760, 303.000], ["M9", 83.760, 306.000],
  ["M9", 134.160, 44.000], ["M9", 134.160, 47.000], ["M9", 134.160, 50.000], ["M9", 134.160, 53.000], ["M9", 134.160, 56.000],
  ["M9", 134.160, 94.000], ["M9", 134.160, 97.000], ["M9", 134.160, 100.000], ["M9", 134.160, 103.000], ["M9", 134.160, 106.000],
  ["M9", 134.160, 144.000], ["M9", 134.160, 147.000], ["M9", 134.160, 150.000], ["M9", 134.160, 153.000], ["M9", 134.160, 156.000],
  ["M9", 134.160, 194.000], ["M9", 134.160, 197.000], ["M9", 134.160, 200.000], ["M9", 134.160, 203.000], ["M9", 134.160, 206.000],
  ["M9", 134.160, 244.000], ["M9", 134.160, 247.000], ["M9", 134.160, 250.000], ["M9", 134.160, 253.000], ["M9", 134.160, 256.000],
  ["M9", 134.160, 294.000], ["M9", 134.160, 297.000], ["M9", 134.160, 300.000], ["M9", 134.160, 303.000], ["M9", 134.160, 306.000],
  ["M9", 184.560, 44.000], ["M9", 184.560, 47.000], ["M9", 184.560, 50.000], ["M9", 184.560, 53.000], ["M9", 184.560, 56.000],
  ["M9", 184.560, 94.000], ["M9", 184.560, 97.000], ["M9", 184.560, 100.000], ["M9", 184.560, 103.000], ["M9", 184.560, 106.000],
  ["M9", 184.560, 144.000], ["M9", 184.560, 147.000], ["M9", 184.560, 150.000], ["M9", 184.560, 153.000], ["M9", 184.560, 156.000],
  ["M9", 184.560, 194.000], ["M9", 184.560, 197.000], ["M9", 184.560, 200.000], ["M9", 184.560, 203.000], ["M9", 184.560, 206.000],
  ["M9", 184.560, 244.000], ["M9", 184.560, 247.000], ["M9", 184.560, 250.000], ["M9", 184.560, 253.000], ["M9", 184.560, 256.000],
  ["M9", 184.560, 294.000], ["M9", 184.560, 297.000], ["M9", 184.560, 300.000], ["M9", 184.560, 303.000], ["M9", 184.560, 306.000],
  ["M9", 234.960, 44.000], ["M9", 234.960, 47.000], ["M9", 234.960, 50.000], ["M9", 234.960, 53.000], ["M9", 234.960, 56.000],
  ["M9", 234.960, 94.000], ["M9", 234.960, 97.000], ["M9", 234.960, 100.000], ["M9", 234.960, 103.000], ["M9", 234.960, 106.000],
  ["M9", 234.960, 144.000], ["M9", 234.960, 147.000], ["M9", 234.960, 150.000], ["M9", 234.960, 153.000], ["M9", 234.960, 156.000],
  ["M9", 234.960, 194.000], ["M9", 234.960, 197.000], ["M9", 234.960, 200.000], ["M9", 234.960, 203.000], ["M9", 234.960, 206.000],
  ["M9", 234.960, 244.000], ["M9", 234.960, 247.000], ["M9", 234.960, 250.000], ["M9", 234.960, 253.000], ["M9", 234.960, 256.000],
  ["M9", 234.960, 294.000], ["M9", 234.960, 297.000], ["M9", 234.960, 300.000], ["M9", 234.960, 303.000], ["M9", 234.960, 306.000],
  ["M9", 285.360, 44.000], ["M9", 285.360, 47.000], ["M9", 285.360, 50.000], ["M9", 285.360, 53.000], ["M9", 285.360, 56.000],
  ["M9", 285.360, 94.000], ["M9", 285.360, 97.000], ["M9", 285.360, 100.000], ["M9", 285.360, 103.000], ["M9", 285.360, 106.000],
  ["M9", 285.360, 144.000], ["M9", 285.360, 147.000], ["M9", 285.360, 150.000], ["M9", 285.360, 153.000], ["M9", 285.360, 156.000],
  ["M9", 285.360, 194.000], ["M9", 285.360, 197.000], ["M9", 285.360, 200.000], ["M9", 285.360, 203.000], ["M9", 285.360, 206.000],
  ["M9", 285.360, 244.000], ["M9", 285.360, 247.000], ["M9", 285.360, 250.000], ["M9", 285.360, 253.000], ["M9", 285.360, 256.000],
  ["M9", 285.360, 294.000], ["M9", 285.360, 297.000], ["M9", 285.360, 300.000], ["M9", 285.360, 303.000], ["M9", 285.360, 306.000],
  ["M9", 335.760, 44.000], ["M9", 335.760, 47.000], ["M9", 335.760, 50.000], ["M9", 335.760, 53.000], ["M9", 335.760, 56.000],
  ["M9", 335.760, 94.000], ["M9", 335.760, 97.000], ["M9", 335.760, 100.000], ["M9", 335.760, 103.000], ["M9", 335.760, 106.000],
  ["M9", 335.760, 144.000], ["M9", 335.760, 147.000], ["M9", 335.760, 150.000], ["M9", 335.760, 153.000], ["M9", 335.760, 156.000],
  ["M9", 335.760, 194.000], ["M9", 335.760, 197.000], ["M9", 335.760, 200.000], ["M9", 335.760, 203.000], ["M9", 335.760, 206.000],
  ["M9", 335.760, 244.000], ["M9", 335.760, 247.000], ["M9", 335.760, 250.000], ["M9", 335.760, 253.000], ["M9", 335.760, 256.000],
  ["M9", 335.760, 294.000], ["M9", 335.760, 297.000], ["M9", 335.760, 300.000], ["M9", 335.760, 303.000], ["M9", 335.760, 306.000],
]
