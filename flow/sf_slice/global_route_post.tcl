# Global route completion

# Repair antennas
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Judge whether to route
# Global route stops on any overflow by itself. Setup at the slow corner must
# lie within 20 ps before the long detailed route starts.
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict [expr {$setup > -20.0 ? "PASS" : "FAIL"}]
set judge [open $::env(REPORTS_DIR)/5_1_grt_judge.rpt w]
puts $judge [format "global_route_post: %s, setup WNS %.1f ps, hold WNS %.1f ps" $verdict $setup $hold]
close $judge
puts [format "global_route_post: %s, setup WNS %.1f ps, hold WNS %.1f ps" $verdict $setup $hold]
report_checks -path_delay max -format full_clock_expanded -fields {fanout slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_tns -digits 1
