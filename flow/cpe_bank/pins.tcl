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
# less that difference. Buses run from the south, next to the directory, to the north.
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
# The band above the SRAM row takes every pin of both edges. Pins use every second track of M4
# and M6, and are spread evenly over the band.
set band_bottom [expr {$core_bottom + $sram_height + $::env(MACRO_ROWS_HALO_Y) + 1.0}]
set band_top [expr {$die_height - 2.0}]
set strap_start [expr {$core_bottom + $::env(BANK_M6_STRAP_OFFSET)}]
set strap_extent [expr {2 * $::env(BANK_M6_STRAP_WIDTH) + $::env(BANK_M6_STRAP_SPACING)}]

set slots {}
for {set y 0.012} {$y < $band_top} {set y [expr {$y + 0.096}]} {
  if {$y > $band_bottom} {
    lappend slots [list $y M4 0.024]
  }
}
for {set y 0.016} {$y < $band_top} {set y [expr {$y + 0.128}]} {
  if {$y > $band_bottom && [clear_of_straps $y $strap_start $::env(BANK_M6_STRAP_PITCH) $strap_extent]} {
    lappend slots [list $y M6 0.032]
  }
}
set slots [lsort -real -index 0 $slots]

set pin_count [llength $edge_pins]
set slot_count [llength $slots]
if {$slot_count < $pin_count} {
  utl::error FLW 901 "Bank pins: $pin_count edge pins for $slot_count slots"
}
puts "Bank pins: $pin_count edge pins on $slot_count slots of M4 and M6"

# WEST AND EAST EDGES
set length 0.192
for {set number 0} {$number < $pin_count} {incr number} {
  lassign [lindex $edge_pins $number] west east
  lassign [lindex $slots [expr {$number * $slot_count / $pin_count}]] y layer width
  place_pin -pin_name $west -layer $layer -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
  if {$east ne ""} {
    place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $length / 2}] $y] -pin_size [list $length $width]
  }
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
