set block [ord::get_db_block]

# SRAM CLOCK PINS
# The leaves of the ungated register tree are found by walking the tree from the clock pin
# through buffers only, so that an SRAM never lands behind a clock gate.

set nets [list [[$block findBTerm clk] getNet]]
set leaves {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree's dummy loads have no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match SDFH* $master]} {
      set clocks_flops 1
    }
  }
  if {$clocks_flops} {
    lappend leaves $net
  }
}

# Each SRAM gets a leaf buffer of its own, of the register leaves' cell, beside the leaf buffer
# nearest its clock pins and driven from the same net, so that it is clocked at the same depth of
# the tree as the flops around it. Joined to that leaf instead, the SRAM's two clock pins and the
# wire into its pin channel took the leaf's flops to 76 ps of slew at TT against 60 ps.
set sram_insts {}
foreach iterm $::sram_clock_pins {
  dict lappend sram_insts [[$iterm getInst] getName] $iterm
}
set site [[lindex [$block getRows] 0] getSite]
set number 0
dict for {name iterms} $sram_insts {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$number"]
  set net [odb::dbNet_create $block "clknet_sram_$number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation [expr {$x - [$site getWidth] * 8}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s on clkbuf_sram_%d beside %s, %.1f um from its clock pins" $name $number \
    [$leaf_buffer getName] [ord::dbu_to_microns $best]]
  incr number
}
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival at the registers, which exists only now that
# the tree is built, so the SDC is read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
