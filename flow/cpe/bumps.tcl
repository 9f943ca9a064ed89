# Usage: openroad -exit flow/cpe/bumps.tcl with BUMP_DB in the environment. Prints the feed
# points of the bump map as the [power] sources of signoff/cpe.toml.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# BUMP MAP
# Two rows of bumps at a quarter and three quarters of the die height, and a column every
# 43.2 um, centred between a VDD and a VSS strap of M9. VDD and VSS alternate along each row and
# between the rows.
set pad 16.0
set bump_pitch 43.2
set rows [list [expr {0.25 * $die_height}] [expr {0.75 * $die_height}]]
set power_straps [strap_centres VDD]
set ground_straps [strap_centres VSS]
set step [expr {round($bump_pitch / ([lindex $power_straps 1] - [lindex $power_straps 0]))}]
set bumps {}
set column 0
foreach power $power_straps ground $ground_straps {
  if {$power eq "" || $ground eq ""} {
    break
  }
  if {$column % $step == 0} {
    set x [expr {($power + $ground) / 2}]
    foreach y $rows row {0 1} {
      lappend bumps [list [expr {($column / $step + $row) % 2 ? "VSS" : "VDD"}] $x $y]
    }
  }
  incr column
}

# FEED POINTS
# A pad feeds every M9 strap of its net that crosses it, at three points along the strap.
set points [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      if {$right < $x - $pad / 2 || $left > $x + $pad / 2} {
        continue
      }
      set middle [expr {($left + $right) / 2}]
      foreach offset {-6.0 0.0 6.0} {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
      }
    }
  }
}
puts "# [llength $bumps] bumps"
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
