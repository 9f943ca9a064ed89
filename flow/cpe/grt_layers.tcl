# NORTH CHANNEL LAYERS
# The bus plan routes the qh bus on M4 and M6 in the north channel. With the stock adjustment
# the global router left most long channel nets on M2, since the strip was far from full (14% of
# the derated tracks in the clean build of a1b6435), and 280 top nets ran over 50 um on M2, at
# 46 ohm/um in the platform's estimate against 20 on M4 and 12 on M6. M2 is derated by 85% over
# the channel, from the west edge of the first partition to the east edge of the die and from the
# partitions' north edge to the die's, so that long nets climb while the cells in the channel
# keep M2 for their own pins. At global route on that build's tree, the qh chain nets moved to
# M4 and setup repair ended at +1.0 ps (flow/cpe/grt_layers.tcl in runs/top-slew.rst).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x_west ""
set y_north ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    set box [$inst getBBox]
    if {$x_west eq "" || [$box xMin] < $x_west} {
      set x_west [$box xMin]
    }
    if {$y_north eq "" || [$box yMax] > $y_north} {
      set y_north [$box yMax]
    }
  }
}
if {$x_west eq ""} {
  error "grt_layers.tcl: no cpe_bank instance in the block"
}
set channel [list [expr {double($x_west) / $dbu}] [expr {double($y_north) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
utl::info FLW 951 "north channel M2 adjustment 0.85 over $channel um"
set_global_routing_region_adjustment $channel -layer M2 -adjustment 0.85
