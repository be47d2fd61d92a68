# Clock tree preparation

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, nearly three times the
# M5 figure, and the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, which clocked the SRAMs
# apart from the registers that feed them and cost thousands of hold buffers.
# The pins join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock_tree_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
