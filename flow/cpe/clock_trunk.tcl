set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

proc um {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

# Place a buffer with its centre at x, y (um), on the row and site grid, and drive a new net.
# The buffer takes a suffix, since a netlist or SPEF cannot hold an instance and a net of one name.
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master ${name}_cell]
  set left [expr {[dbu $x] - [$master getWidth] / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set bottom [expr {[$core yMin] + ([dbu $y] - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# PARTITION CLOCK PINS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set pin_x {}
set channel_bottom 0
foreach partition $partitions {
  set box [[$partition findITerm clk] getBBox]
  lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set channel_bottom [expr {max($channel_bottom, [[$partition getBBox] yMax])}]
}
set trunk_y [um [expr {($channel_bottom + [$core yMax]) / 2}]]
set top_east [expr {[um [[[lindex $partitions 0] getBBox] xMin]] - 5.0}]
set west_limit [um [[[lindex $partitions 0] getBBox] xMax]]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# TRUNK
# Root at the middle of the partition row, then halves, quarters and eighths, all in the middle
# of the north channel. Every partition pin sees the same three wire lengths and four buffers.
set root [trunk_buffer clk_trunk_root [mean $pin_x] $trunk_y $clock_net]
set taps {}
set quarter_nets {}
foreach half {0 1} {
  set half_pins [lrange $pin_x [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [trunk_buffer clk_trunk_half$half [mean $half_pins] $trunk_y $root]
  foreach quarter {0 1} {
    set index [expr {2 * $half + $quarter}]
    set quarter_pins [lrange $pin_x [expr {2 * $index}] [expr {2 * $index + 1}]]
    set quarter_net [trunk_buffer clk_trunk_quarter$index [mean $quarter_pins] $trunk_y $half_net]
    lappend quarter_nets $quarter_net $quarter_net
  }
}

# PARTITION TAPS
# Each eighth tap stands above its partition's clk pin and drives that pin alone.
foreach partition $partitions x $pin_x quarter_net $quarter_nets {
  set index [string range [$partition getName] end end]
  set tap [trunk_buffer clk_tap_bank$index $x $trunk_y $quarter_net]
  set pin [$partition findITerm clk]
  $pin disconnect
  $pin connect $tap
  lappend taps $tap
}

# TOP LOGIC SINKS
# Registers and clock gates east of u_bank0 (the qh station and the reset pipelines in the
# north channel) hang on a leaf net beside the tap of the nearest partition. The rest of the top
# logic, including what spills into the first channel, is fed by the west branch.
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_root_cell"} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $west_limit} {
    dict lappend groups west [list $x $y $iterm]
    continue
  }
  set nearest 0
  foreach px $pin_x index {0 1 2 3 4 5 6 7} {
    if {abs($px - $x) < abs([lindex $pin_x $nearest] - $x)} {
      set nearest $index
    }
  }
  dict lappend groups $nearest [list $x $y $iterm]
}

# WEST BRANCH
# The branch runs west along the north channel with a buffer at most every 100 um, then drops
# to the centre of the top logic's registers, where CTS takes over.
set west [dict get $groups west]
set centre_x [mean [lmap sink $west {lindex $sink 0}]]
set centre_y [mean [lmap sink $west {lindex $sink 1}]]
set start_x [mean $pin_x]
set hops [expr {int(ceil(($start_x - $top_east) / 100.0))}]
set branch_net $root
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$start_x - ($start_x - $top_east) * $hop / $hops}]
  set branch_net [trunk_buffer clk_branch_west$hop $x $trunk_y $branch_net]
}
set leaf_nets [list [trunk_buffer clk_leaf_west $centre_x $centre_y $branch_net]]
foreach sink $west {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect [lindex $leaf_nets 0]
}

foreach index [lsort -integer [dict keys [dict remove $groups west]]] {
  set quarter_net [lindex $quarter_nets $index]
  set leaf [trunk_buffer clk_leaf_bank$index [lindex $pin_x $index] [expr {$trunk_y + 1.0}] $quarter_net]
  foreach sink [dict get $groups $index] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $leaf
  }
  lappend leaf_nets $leaf
}

# GATED AND REGISTER CLOCKS
# A net behind a clock gate gets a tree only when it is named, so every gate output is listed
# with the leaf nets, and reg_clk is built from its port.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set register_clock [[$block findBTerm reg_clk] getNet]

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_tap_* [$inst getName]] || [string match clk_branch_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set cts_nets [lmap net [concat $leaf_nets $gated_nets [list $register_clock]] {$net getName}]
utl::info FLW 930 "clock trunk: [llength $taps] partition taps, [llength $leaf_nets] leaf nets, [llength $gated_nets] gated nets"
set ::env(CTS_ARGS) [list -clk_nets [join $cts_nets] -sink_clustering_enable -repair_clock_nets]
set_wire_rc -clock -layer M5
