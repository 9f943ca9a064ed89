set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/cpe/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  ord::dbu_to_microns $value
}

# STRIP
# The strip is 8:1, taken as within a quarter of a unit of that ratio.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "strip %.3f x %.3f um, %.2f:1" $die_width $die_height $aspect]
if {abs($aspect - 8.0) > 0.25} {
  fail [format "strip aspect %.2f:1, not 8:1" $aspect]
}

# PARTITION ROW AND CHANNELS
# One row in R0 from west to east, with channels of at most 12 um between partitions and east of
# u_bank7. The top logic is not fenced, so its channel to u_bank0 is set by the floorplan script
# alone and is not measured here.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] instances of cpe_bank, not 8"
}

set row_y ""
set previous_east ""
set channels {}
foreach partition $partitions {
  lassign $partition name inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is in [$inst getOrient], not R0"
  }
  if {$row_y eq ""} {
    set row_y [$box yMin]
  } elseif {[$box yMin] != $row_y} {
    fail "$name is not in the row of u_bank0"
  }
  if {$previous_east ne ""} {
    lappend channels [list "west of $name" [um [expr {[$box xMin] - $previous_east}]]]
  }
  set previous_east [$box xMax]
}
# The east channel ends at the core edge, since the die margin beyond it holds no cells.
lappend channels [list "east of u_bank7" [um [expr {[[$block getCoreArea] xMax] - $previous_east}]]]

foreach channel $channels {
  lassign $channel where width
  puts [format "channel %s %.3f um" $where $width]
  if {$width > 12.0 || $width <= 0.0} {
    fail [format "channel %s is %.3f um" $where $width]
  }
}

# PIN SIDES
# West: receive, doorbell, register port, resets and test. South: cache links within the top
# logic. North: queue heads in the east quarter and clk over the middle of the partition row.
set row_west [um [[[lindex $partitions 0 1] getBBox] xMin]]
set row_middle [expr {($row_west + [um [[[lindex $partitions end 1] getBBox] xMax]]) / 2.0}]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr pin_count
  if {[regexp {^(rx_|db_|reg_|rst_n|scan_|test_mode)} $name]} {
    if {$x > 0.5} {
      fail "$name is not on the west edge"
    }
  } elseif {[regexp {^(cq_|cr_)} $name]} {
    if {$y > 0.5 || $x > $row_west} {
      fail "$name is not on the south edge west of u_bank0"
    }
  } elseif {[regexp {^qh_} $name]} {
    if {$y < $die_height - 0.5 || $x < 0.75 * $die_width} {
      fail "$name is not on the north edge in the east quarter"
    }
  } elseif {$name eq "clk"} {
    if {$y < $die_height - 0.5 || abs($x - $row_middle) > 2.0} {
      fail [format "clk is at x %.3f um, not on the north edge over the row middle %.3f um" $x $row_middle]
    }
  } else {
    fail "$name has no planned side"
  }
}
puts "pins $pin_count"

# SLVT SHARE
# At most a quarter of the standard cells are SLVT, for leakage.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 25.0} {
  fail [format "SLVT share %.1f%%" $share]
}

if {[llength $failures]} {
  puts "CHECK_TOP FAIL [llength $failures]"
  exit 1
}
puts "CHECK_TOP PASS"
