set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set feedthrough_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# SCAN CHAIN
source [file join [file dirname [info script]] scan.tcl]

# FEEDTHROUGH BUFFERS
# buffer_ports leaves a net that joins an input straight to an output unbuffered. Each such
# feedthrough gets one buffer, which stands at the input pin and drives the wire across the
# partition to the output pin. A second buffer at the output pin cost more than the wire it
# saved, and took the feedthrough over its 55 ps. The buffer and its output net must not share
# a name, or the written netlist declares that name twice.
set feedthroughs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $feedthrough_master "feedthrough_$name"]
  set outside [odb::dbNet_create $block "${name}_feedthrough"]

  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outside
  $bterm connect $outside
  incr feedthroughs
}
puts "Place: $feedthroughs feedthroughs buffered"

# TAPPED FEEDTHROUGHS
# A bus that the bank also reads, such as the event data, got an input and an output buffer from
# buffer_ports. The output buffer is moved onto the input port's net and gets the feedthrough
# size, so that it alone drives the wire to the east pin and the input buffer drives only the
# bank's own loads. A crossing then has no branch, and its guides can hold it to M6
# (feedthrough_guides.tcl).
set untapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set output_buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    continue
  }
  set middle [[$output_buffer findITerm A] getNet]
  set driver [$middle getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  if {![llength [$input_net getBTerms]]} {
    continue
  }
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $input_net
  $output_buffer swapMaster $feedthrough_master
  incr untapped
}
puts "Place: $untapped tapped feedthroughs split from the bank's own loads"

# PORT BUFFERS AT THE PINS
# Each port buffer stands in the row of its pin, packed against the core edge, so a feedthrough is
# driven across the partition by its own SLVT buffer and a bus sees the same delay at the edge in
# every copy. The crossing buffers go first, those of M4 crossings ahead of M6 ones, and are
# FIRM and dont_touch, so that legalization and repair leave them where they are. Legalized from
# their pins' centres instead, they stood up to 18 rows (4.9 um) from their pins, and the column
# on M3 from the buffer to the pin's row took the worst M4 crossings over their 55 ps. The other
# port buffers are placed the same way after them and left to legalization.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_left [$core xMin]
set core_right [$core xMax]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set packing_depth [expr {round(6.0 * [$block getDbUnitsPerMicron])}]

# Rows by their lower edge, with the cells that already stand near either end (end caps, taps).
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [dict create orient [$row getOrient] used {}]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict with rows [$box yMin] {
      lappend used [list [$box xMin] [$box xMax]]
    }
  }
}

# The first free place of the given width in a row, counted from the given edge, or {} if none
# lies within the packing depth.
proc free_place {rows row_y width edge} {
  upvar core_left core_left core_right core_right site_width site_width packing_depth packing_depth
  set used [dict get $rows $row_y used]
  for {set step 0} {$step * $site_width + $width <= $packing_depth} {incr step} {
    if {$edge eq "west"} {
      set x [expr {$core_left + $step * $site_width}]
    } else {
      set x [expr {$core_left + ($core_right - $width - $core_left) / $site_width * $site_width - $step * $site_width}]
    }
    set clear 1
    foreach interval $used {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return {}
}

set items {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0
      || ([$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] != 1)} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers [$iterm getInst]
  }
  if {[llength [lsearch -all -inline -not -glob [lmap inst $buffers {[$inst getMaster] getName}] BUF*]]} {
    continue
  }
  # A feedthrough buffer stands at its input pin.
  set inst [lindex $buffers 0]
  if {[$bterm getIoType] eq "OUTPUT" && [llength [[[$inst findITerm A] getNet] getBTerms]]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set pin_box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {[$pin_box xMin] < $die_middle ? "west" : "east"}]
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    set crossing [expr {$output ne "NULL" && [llength [$output getBTerms]] && [$bterm getIoType] eq "INPUT"}]
    set rank [expr {$crossing ? ($layer eq "M4" ? 0 : 1) : 2}]
    lappend items [list $rank $pin_y $edge $inst $pin_box]
  }
}

set pinned 0
set held 0
set unpacked 0
set row_list [lsort -integer [dict keys $rows]]
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
  lassign $item rank pin_y edge inst pin_box
  set width [[$inst getMaster] getWidth]
  set home [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
  set placed 0
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set row_y [expr {$home + $offset * $row_height}]
    if {![dict exists $rows $row_y]} {
      continue
    }
    set x [free_place $rows $row_y $width $edge]
    if {$x eq {}} {
      continue
    }
    dict with rows $row_y {
      lappend used [list $x [expr {$x + $width}]]
    }
    $inst setOrient [dict get $rows $row_y orient]
    $inst setLocation $x $row_y
    if {$rank < 2} {
      # global_connect leaves a dont_touch cell alone, so the supply pins are tied here first.
      foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
      }
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr held
    } else {
      $inst setPlacementStatus PLACED
    }
    set placed 1
    break
  }
  if {!$placed} {
    # No room near the pin: the buffer goes to the pin's centre and legalization finds it a place.
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax] - $width) / 2, $core_left), $core_right - $width)}]
    $inst setLocation [expr {$core_left + ($x - $core_left) / $site_width * $site_width}] $home
    $inst setPlacementStatus PLACED
    incr unpacked
  }
  incr pinned
}
puts "Place: $pinned port buffers placed at their pins, $held crossing buffers held in their pins' rows,\
  $unpacked beyond the packing depth"

# SRAM KEEP-OUT
# Global placement may leave a cell in the SRAM band, whose rows are cut, when its net pulls it
# to an SRAM pin (the tie cells of the write masks). Such cells are moved to the nearer edge of
# the band, north or east, before legalization.
set moved 0
foreach blockage [$block getBlockages] {
  set band [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$band xMin] || [$box xMin] >= [$band xMax] || [$box yMax] <= [$band yMin] || [$box yMin] >= [$band yMax]} {
      continue
    }
    set north [expr {[$band yMax] - [$box yMin]}]
    set east [expr {[$band xMax] - [$box xMin]}]
    if {$north <= $east} {
      set y [expr {[$core yMin] + ([$band yMax] - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
      $inst setLocation [$box xMin] $y
    } else {
      set x [expr {[$core xMin] + ([$band xMax] - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
      $inst setLocation $x [$box yMin]
    }
    incr moved
  }
}
puts "Place: $moved cells moved out of the SRAM band"
