# Top power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the mesh up to M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# With each slice drawing 47 mW, M8 and M9 at 1.6 um every 25.2 um and M7 every
# 10.8 um dropped 6.0% on VDD and 6.5% on VSS, 3.3 points of it in M8 and M9
# and 0.9 in M7 (run 016). M8 and M9 at pdngen's widest strap, four times as
# dense, and M7 twice as dense read 2.21% and 2.09% on the same routed top.
# Width and pitch of each upper strap in um; flow/scripts/ir_grid_trial.tcl
# gives other figures in PDN_UPPER_TRIAL to judge a grid on a routed top.
set upper {M7 {0.544 5.4} M8 {2.0 6.3} M9 {2.0 6.3}}
if {[info exists ::env(PDN_UPPER_TRIAL)]} {
  set upper $::env(PDN_UPPER_TRIAL)
}
lassign [dict get $upper M7] width pitch
add_pdn_stripe -grid top -layer M7 -width $width -spacing 0.096 -pitch $pitch -offset 2.0
lassign [dict get $upper M8] width pitch
add_pdn_stripe -grid top -layer M8 -width $width -spacing 0.4 -pitch $pitch -offset 6.0
lassign [dict get $upper M9] width pitch
add_pdn_stripe -grid top -layer M9 -width $width -spacing 0.4 -pitch $pitch -offset 6.0

# Join the layers
# V6 and V8 arrays are spread beyond the default cut pitch, because the default
# spacing of 34 nm breaks the deck's 45 nm rule on V6 and the merged GDS on V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M5 straps from M6
define_pdn_grid -name slices -macro -cells sf_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# Strap the queue memories on M5 over their M4 rails
define_pdn_grid -name queues -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
