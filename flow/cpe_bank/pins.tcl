set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  }
}

# A pin keeps 0.1 um from the supply straps on its layer, which repeat from the core edge.
proc clear_of_straps {position start pitch extent} {
  set phase [expr {fmod($position - $start, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  expr {$phase > $extent + 0.1 && $phase < $pitch - 0.1}
}

# PORT BITS
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    dict lappend bits $bus $index
  } else {
    dict lappend bits $name {}
  }
}

# BUS PAIRS
# Each west pin and the east pin that continues it share one height and layer, so a crossing of
# the channel between partitions is a straight wire. A west bus is wider than its east bus by
# the bits that stop in this bank (bank bit 0, lane 0), so west bit i continues as east bit i
# less that difference.
set edge_pins {}
foreach group {evt ret take head stat} {
  dict for {west indices} $bits {
    if {![string match ${group}_w_* $west]} {
      continue
    }
    set east [string map {_w_ _e_} $west]
    if {$indices eq "{}"} {
      lappend edge_pins [list $west $east]
      continue
    }
    set stopped [expr {[llength $indices] - [llength [dict get $bits $east]]}]
    foreach index [lsort -integer $indices] {
      if {$index < $stopped} {
        lappend edge_pins [list "$west\[$index\]" {}]
      } else {
        lappend edge_pins [list "$west\[$index\]" "$east\[[expr {$index - $stopped}]\]"]
      }
    }
  }
}

# EDGE SLOTS
# A feedthrough crosses the whole partition, 84 um, and has 55 ps for it, so the pairs take
# every second M6 track of the band above the SRAM row first (11.9 ohm/um against about 20 on
# M4). The band has fewer M6 slots than pairs, and the rest of the pairs and the bank's own pins
# take M4 slots spread over the band. The height beside the SRAM row stays free of pins: with
# pairs there as well, the head lanes reached the top logic low on its east side and the top's
# global route overflowed.
set band_bottom [expr {$core_bottom + $sram_height + $::env(MACRO_ROWS_HALO_Y) + 1.0}]
set band_top [expr {$die_height - 2.0}]
set strap_start [expr {$core_bottom + $::env(BANK_M6_STRAP_OFFSET)}]
set strap_extent [expr {2 * $::env(BANK_M6_STRAP_WIDTH) + $::env(BANK_M6_STRAP_SPACING)}]

# M4 slots keep 0.048 um from the row edges. There the followpin rails rise to the M5 straps in
# via stacks every 5.4 um, and a crossing on a track next to a rail stepped round each of them on
# M3 and M2: all six M4 crossings over their budget had their pins within 0.024 um of a rail.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set m4_slots {}
set last_slot -1.0
for {set track 0} {0.012 + $track * 0.048 < $band_top} {incr track} {
  set y [expr {round((0.012 + $track * 0.048) * 1000) / 1000.0}]
  set rows_up [expr {($y - $core_bottom) / $row_height}]
  set rail [expr {abs($rows_up - round($rows_up)) * $row_height}]
  if {$y > $band_bottom && $rail > 0.047 && $y - $last_slot > 0.095} {
    lappend m4_slots [list $y M4 0.024]
    set last_slot $y
  }
}
set m6_slots {}
for {set y 0.016} {$y < $band_top} {set y [expr {$y + 0.128}]} {
  if {$y > $band_bottom && [clear_of_straps $y $strap_start $::env(BANK_M6_STRAP_PITCH) $strap_extent]} {
    lappend m6_slots [list $y M6 0.032]
  }
}

# PAIR ORDER
# The eastward pairs (evt, ret, take) take the lowest M6 slots, next to the directory at the
# south end of the band. The westward pairs (passed head and status lanes) take the other M6
# slots and then M4 slots, in height order.
set own_pins {}
set eastward {}
set westward {}
foreach pins $edge_pins {
  lassign $pins west east
  if {$east eq ""} {
    lappend own_pins $west
  } elseif {[regexp {^(evt|ret|take)_} $west]} {
    lappend eastward $pins
  } else {
    lappend westward $pins
  }
}
set own_count [llength $own_pins]
set m4_count [expr {[llength $westward] + [llength $eastward] - [llength $m6_slots]}]
if {[llength $eastward] > [llength $m6_slots] || $m4_count + $own_count > [llength $m4_slots]} {
  utl::error FLW 901 "Bank pins: [llength $eastward] eastward and [llength $westward] westward pairs,\
    $own_count own pins for [llength $m6_slots] M6 and [llength $m4_slots] M4 slots"
}
set own_slots {}
set free_m4 {}
set own_picks {}
for {set number 0} {$number < $own_count} {incr number} {
  dict set own_picks [expr {$number * [llength $m4_slots] / $own_count}] 1
}
for {set index 0} {$index < [llength $m4_slots]} {incr index} {
  if {[dict exists $own_picks $index]} {
    lappend own_slots [lindex $m4_slots $index]
  } else {
    lappend free_m4 [lindex $m4_slots $index]
  }
}
set west_slots [lrange $m6_slots [llength $eastward] end]
for {set number 0} {$number < $m4_count} {incr number} {
  lappend west_slots [lindex $free_m4 [expr {$number * [llength $free_m4] / $m4_count}]]
}
set west_slots [lsort -real -index 0 $west_slots]
set pairs [concat $eastward $westward]
set pair_slots [concat [lrange $m6_slots 0 [expr {[llength $eastward] - 1}]] $west_slots]
puts "Bank pins: [llength $pairs] feedthrough pairs, [llength $m6_slots] on M6 and $m4_count on M4,\
  $own_count own pins on M4"

# WEST AND EAST EDGES
set length 0.192
foreach pins $pairs slot $pair_slots {
  lassign $pins west east
  lassign $slot y layer width
  place_pin -pin_name $west -layer $layer -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $length / 2}] $y] -pin_size [list $length $width]
}
foreach name $own_pins slot $own_slots {
  lassign $slot y layer width
  place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
}

# NORTH EDGE
# The clock pin is centred, under the north channel's trunk tap, with the reset and test pins
# beside it. Pins on M5 keep clear of the core's M5 straps.
set strap_start [expr {$core_left + $::env(BANK_M5_STRAP_OFFSET)}]
set strap_extent [expr {2 * $::env(BANK_M5_STRAP_WIDTH) + $::env(BANK_M5_STRAP_SPACING)}]
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
set north_pins {scan_in -4 test_mode -3 scan_en -2 rst_n -1 clk 0 scan_out 1}

foreach {name place} $north_pins {
  set x [expr {$centre + $place * 1.2}]
  while {![clear_of_straps $x $strap_start $::env(BANK_M5_STRAP_PITCH) $strap_extent]} {
    set x [expr {$x + ($place < 0 ? -0.048 : 0.048)}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - $length / 2}]] -pin_size [list 0.024 $length]
}
