set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# odb swaps masters only between equal pin lists, so each DFFHQN flop is rebuilt as the SDFH
# flop of the same drive and threshold, under its own name. Both flops give the inverse of the
# captured data on QN, so the logic is unchanged. scan_replace is not used because it crashes
# on this platform.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [string map {DFFHQN SDFH} $master_name]] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped} {
  puts "Scan: $swapped flops replaced by scan flops"
}

# SCAN CHAIN
# Once the flops have places, one chain is stitched through them in columns 3 um wide. It runs
# from the middle of the north edge west through the north half, east through the south half and
# back west through the north half, so that no link crosses the block and the last flop is next
# to scan_out. Each column is taken from the end nearer the previous flop, and the last one runs
# north towards the pin. Each flop's QN drives the next SI, so the data is inverted at every
# stage.
set die_middle [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] / 2}]]
set port_box [[lindex [[$block findBTerm scan_out] getBPins] 0] getBBox]
set last_column [expr {int([ord::dbu_to_microns [$port_box xMin]] / 3.0)}]

set columns [dict create]
set max_column 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      return
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      return
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set column [expr {int($x / 3.0)}]
    set max_column [expr {max($max_column, $column)}]
    dict lappend columns [list $column [expr {$y >= $die_middle}]] [list $y $inst]
  }
}

set segments {}
for {set column [expr {$last_column - 1}]} {$column >= 0} {incr column -1} {
  lappend segments [list $column 1]
}
for {set column 0} {$column <= $max_column} {incr column} {
  lappend segments [list $column 0]
}
for {set column $max_column} {$column >= $last_column} {incr column -1} {
  lappend segments [list $column 1]
}
set segments [lmap segment $segments {if {[dict exists $columns $segment]} {set segment} else continue}]

set flops {}
set previous_y [ord::dbu_to_microns [$port_box yMin]]
foreach segment $segments {
  set members [lsort -real -index 0 [dict get $columns $segment]]
  set bottom [lindex $members 0 0]
  set top [lindex $members end 0]
  if {$segment ne [lindex $segments end] && abs($previous_y - $top) < abs($previous_y - $bottom)} {
    set members [lreverse $members]
  }
  foreach member $members {
    lappend flops [lindex $member 1]
  }
  set previous_y [lindex $members end 0]
}

# CHAIN PORTS
# The chain ends had no loads when the ports were buffered, so they get their port buffers here.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set port_net [[$block findBTerm scan_in] getNet]
set chain_net ""
foreach iterm [$port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set chain_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$chain_net eq ""} {
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer]
  set chain_net [odb::dbNet_create $block scan_in_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
}

foreach flop $flops {
  [$flop findITerm SI] connect $chain_net
  set output [$flop findITerm QN]
  set chain_net [$output getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $chain_net
  }
}

# The RTL ties scan_out low. The tie is removed and the last flop drives the port buffer.
set port [$block findBTerm scan_out]
set port_net [$port getNet]
set drivers [lmap iterm [$port_net getITerms] {$iterm getInst}]
if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
  odb::dbInst_destroy [lindex $drivers 0]
} else {
  $port disconnect
  set port_net [odb::dbNet_create $block scan_out_port]
  $port connect $port_net
}
set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer]
[$buffer findITerm A] connect $chain_net
[$buffer findITerm Y] connect $port_net
puts "Scan: one chain of [llength $flops] flops from scan_in to scan_out"
