set block [ord::get_db_block]

# SCAN CHAINS
source [file join [file dirname [info script]] scan.tcl]

# PARTITION KEEP-OUT
# Global placement leaves some cells over a partition, where the detailed placer can find no
# site within reach (DPL-0036). Each is moved just past the nearest west, east or north edge of
# the partition, into the channel, before legalization.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    lappend partitions [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach partition $partitions {
    if {$x < [$partition xMin] || $x > [$partition xMax] || $y < [$partition yMin] || $y > [$partition yMax]} {
      continue
    }
    set west [expr {$x - [$partition xMin]}]
    set east [expr {[$partition xMax] - $x}]
    set north [expr {[$partition yMax] - $y}]
    if {$north <= $west && $north <= $east} {
      $inst setLocation [$box xMin] [$partition yMax]
    } elseif {$west <= $east} {
      $inst setLocation [expr {[$partition xMin] - [$box getDX]}] [$box yMin]
    } else {
      $inst setLocation [$partition xMax] [$box yMin]
    }
    incr moved
    break
  }
}
utl::info FLW 925 "$moved cells moved off the partitions"
