--- a/constraints/snoop_filter.sdc
+++ b/constraints/snoop_filter.sdc
@@ -77,10 +77,9 @@
   set test_budget [expr {$clk_period / 2}]
 }
 
-# Next stepping
-# The second stepping raises the request input delay to 610 ps and the probe output delay to
-# 560 ps without a new layout, so the flow repairs against those figures to keep the slack.
-if {$mode eq "flow"} {
+# Second stepping
+# The request input delay is 610 ps and the probe output delay 560 ps in every mode but shift.
+if {$mode ne "shift"} {
   set request_in 610
   set probe_out 560
 }
