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
# Each port buffer stands at its pin, so a feedthrough is driven across the partition by its own
# SLVT buffer and a bus sees the same delay at the edge in every copy. Detailed placement
# legalizes them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pinned 0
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
  # A feedthrough buffer stays at its input pin.
  set inst [lindex $buffers 0]
  if {[$bterm getIoType] eq "OUTPUT" && [llength [[[$inst findITerm A] getNet] getBTerms]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach inst $buffers {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr pinned
  }
}
puts "Place: $pinned port buffers placed at their pins"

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
