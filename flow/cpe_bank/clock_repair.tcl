set block [ord::get_db_block]

# SRAM CLOCK PINS
# The leaves of the ungated register tree are found by walking the tree from the clock pin
# through buffers only, so that an SRAM never lands behind a clock gate. Each SRAM joins the leaf
# whose buffer stands nearest its clock pins and is then clocked with the flops around it.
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

foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm connect $nearest
  puts [format "Clock: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [ord::dbu_to_microns $best]]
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
