set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
if {[llength $partitions] != 8} {
  utl::error FLW 901 "expected 8 instances of cpe_bank, found [llength $partitions]"
}
set master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# STRIP SIZES
# Partition x positions sit on a 0.432 um grid, which holds both the placement site and the
# M5 track pitch, so the north pins of every copy land on top-level tracks. The y position
# sits on a 0.192 um grid, which holds the M4 and M6 pitches of the side pins.
set x_grid 0.432
set y_grid 0.192
set margin 1.728
set channel_width 10.0
set north_channel 8.0
set top_utilization 0.5

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set core_bottom [snap_up $margin $row_height]
set partition_y [snap_up $core_bottom $y_grid]
set core_height [snap_up [expr {$partition_y - $core_bottom + $partition_height + $north_channel}] $row_height]

# Every DFFHQN flop becomes its SDFH twin after this step, so it is counted at that size.
set top_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock]} {
    continue
  }
  if {[string match DFFHQN* [$inst_master getName]]} {
    set inst_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$inst_master getName]]]
  }
  set top_area [expr {$top_area + [$inst_master getWidth] * [$inst_master getHeight] / double($dbu) / $dbu}]
}
set top_width [snap_up [expr {$top_area / $top_utilization / $core_height}] $x_grid]

set x [snap_up [expr {$margin + $top_width + $channel_width}] $x_grid]
set partition_x {}
foreach partition $partitions {
  lappend partition_x $x
  set x [snap_up [expr {$x + $partition_width + $channel_width}] $x_grid]
}
set core_width [expr {[snap_up $x $site_width] - $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $core_bottom}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $core_bottom [expr {$margin + $core_width}] [expr {$core_bottom + $core_height}]]
utl::info FLW 902 [format "top logic %.1f um2 in %.3f um, partition %.3f x %.3f um, die %.3f x %.3f um" \
  $top_area $top_width $partition_width $partition_height $die_width $die_height]

# PARTITION PLACEMENT
# One row along the south edge, in name order from west to east, all in R0 so that a west pin
# and the east pin that continues it stand at the same height.
foreach partition $partitions left $partition_x {
  set inst [lindex $partition 1]
  $inst setOrient R0
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s at x %.3f um" [lindex $partition 0] $left]
}
