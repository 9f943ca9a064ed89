set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# FEEDTHROUGH GUIDES
# Global routing put most of the crossings in the band above the SRAMs on M4 and M2, although
# their pins stood on M6, and the resistance-aware mode and layer adjustments did not change
# that. A crossing is the net from its buffer to the far pin. Its guides are replaced by a via
# stack at the buffer, a column on the layer below the pin's where the buffer stands in another
# row, and one run on the pin's layer along the pin's row, so that the detailed router keeps it
# straight on that layer.
proc gcell_span {coords limit value} {
  set index 0
  while {$index + 1 < [llength $coords] && [lindex $coords [expr {$index + 1}]] <= $value} {
    incr index
  }
  set high [expr {$index + 1 < [llength $coords] ? [lindex $coords [expr {$index + 1}]] : $limit}]
  list [lindex $coords $index] $high
}

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  set tech [[ord::get_db] getTech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

set straightened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]
      || ![llength [[[$buffer findITerm A] getNet] getBTerms]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set level [string range $layer 1 end]
  lassign [$driver getAvgXY] found buffer_x buffer_y
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [gcell_span $grid_x [$die xMax] $buffer_x] bx0 bx1
  lassign [gcell_span $grid_y [$die yMax] $buffer_y] by0 by1
  lassign [gcell_span $grid_x [$die xMax] $pin_x] px0 px1
  lassign [gcell_span $grid_y [$die yMax] $pin_y] py0 py1

  $net clearGuides
  for {set below 1} {$below < $level - 1} {incr below} {
    add_guide $net M$below M[expr {$below + 1}] $bx0 $by0 $bx1 $by1
  }
  set column M[expr {$level - 1}]
  if {$by0 != $py0} {
    add_guide $net $column $column $bx0 [expr {min($by0, $py0)}] $bx1 [expr {max($by1, $py1)}]
  }
  add_guide $net $column $layer $bx0 $py0 $bx1 $py1
  add_guide $net $layer $layer [expr {min($bx0, $px0)}] $py0 [expr {max($bx1, $px1)}] $py1
  incr straightened
}
utl::info FLW 950 "$straightened feedthrough crossings guided straight"
