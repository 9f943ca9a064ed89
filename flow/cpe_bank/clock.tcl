set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, nearly three times what M5 has. The tree is
# built and timed with M5's resistance, since its nets route on M4 to M6.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs get a macro tree of their own and are clocked well ahead of
# the flops around them. Their clock pins come off the net here and join the register tree in
# clock_repair.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend ::sram_clock_pins $iterm
    }
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName] for the tree"
