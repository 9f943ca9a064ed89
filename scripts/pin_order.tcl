# Usage: openroad -exit scripts/pin_order.tcl, from the project root, with PIN_DB (a final
# database) and PIN_DOC (the reStructuredText file to write).
set database $::env(PIN_DB)
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# PINS
# Each signal pin takes its first shape. The edge is the die side that the shape touches.
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    utl::error FLW 930 "[$term getName] has no pin shape"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } else {
    utl::error FLW 931 "[$term getName] does not touch the die edge"
  }
  lappend pins [list [$term getName] $edge [[$box getTechLayer] getName] $position]
}

# EDGE ORDER
# Clockwise from the south-west corner: west edge upward, north edge eastward, east edge
# downward, south edge westward.
set ordered {}
foreach {edge direction} {west -increasing north -increasing east -decreasing south -decreasing} {
  set on_edge [lsearch -all -inline -exact -index 1 $pins $edge]
  lappend ordered {*}[lsort $direction -integer -index 3 [lsort -dictionary -index 0 $on_edge]]
}

# BUS RANGES
# Bits of one bus that follow each other on one edge and layer, with indices one apart in a
# steady direction, share a row.
proc add_row {run} {
  lassign [lindex $run 0] first_name edge layer first_position
  if {[llength $run] == 1} {
    lappend ::rows [list $first_name $edge $layer [um $first_position]]
    return
  }
  lassign [lindex $run end] last_name - - last_position
  regexp {^(.*)\[(\d+)\]$} $first_name -> bus first_bit
  regexp {\[(\d+)\]$} $last_name -> last_bit
  lappend ::rows [list "$bus\[$first_bit:$last_bit\]" $edge $layer "[um $first_position] to [um $last_position]"]
}

set rows {}
set run {}
set direction 0
foreach pin $ordered {
  lassign $pin name edge layer
  lassign [lindex $run end] last_name last_edge last_layer
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && [regexp {^(.*)\[(\d+)\]$} $last_name -> last_bus last_bit]
      && $bus eq $last_bus && $edge eq $last_edge && $layer eq $last_layer
      && abs($bit - $last_bit) == 1 && ($direction == 0 || $bit - $last_bit == $direction)} {
    lappend run $pin
    set direction [expr {$bit - $last_bit}]
    continue
  }
  if {[llength $run]} {
    add_row $run
  }
  set run [list $pin]
  set direction 0
}
add_row $run

# EDGE COUNTS
set counts {}
set layers {}
foreach pin $pins {
  lassign $pin name edge layer
  dict incr counts $edge
  dict set layers $edge $layer 1
}

# DOCUMENT
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

if {[file pathtype $database] eq "relative"} {
  set source $database
} else {
  set source [file normalize $database]
}
set checksum [string range [lindex [exec sha256sum $database] 0] 0 15]
set title "$design pin order"
set width [um [$die dx]]
set height [um [$die dy]]

set file [open $::env(PIN_DOC) w]
puts $file "$title\n[string repeat = [string length $title]]\n"
puts $file "The ``$design`` layout is $width x $height um and has [llength $pins] signal pins.\
The supply pins are the straps of the LEF abstract and are not listed.\n"
puts $file "This file is written by scripts/pin_order.tcl from $source (SHA-256 $checksum...).\
It is regenerated with ``make pin-orders`` and is not edited by hand.\n"
puts $file "Edges\n-----\n"
set summary {}
foreach edge {west north east south} {
  if {[dict exists $counts $edge]} {
    lappend summary [list $edge [dict get $counts $edge] [join [lsort -dictionary [dict keys [dict get $layers $edge]]] ", "]]
  }
}
puts $file "[table {Edge Pins Layers} $summary]\n"
puts $file "Pins\n----\n"
puts $file "Pins are listed clockwise from the south-west corner, so the west edge runs from south\
to north, the north edge from west to east, the east edge from north to south and the south\
edge from east to west. A position is the pin centre in um from the lower-left corner of the\
die, y on the west and east edges and x on the north and south edges. Bits of a bus that\
follow each other on one edge and layer share a row, and the range gives the first and the\
last bit in that order.\n"
puts $file [table {Pin Edge Layer {Position (um)}} $rows]
close $file
utl::info FLW 932 "[llength $pins] pins in [llength $rows] rows written to $::env(PIN_DOC)"
