# Legalization reach across the slice column

# Widen the legalizer's search
# The slice column and its plain channels hold no rows. The tree builder can drop
# a delay buffer there (DPL-0036 on delaybuf_*_clk), and the nearest row is then
# up to 80 um away, beyond the default reach of 500 sites and 100 rows. Every
# legalization of the stage gets a reach of 100 um, which only such cells use.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" in $args} {
      return [::stock_detailed_placement {*}$args]
    }
    return [::stock_detailed_placement -max_displacement {100 100} {*}$args]
  }
}
