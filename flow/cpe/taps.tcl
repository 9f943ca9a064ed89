# The partitions' grid halo keeps the top's M5 straps, and so their vias, off the VSS rail of the
# first row above each partition. That rail is fed only from the channels between the
# partitions, 93 um apart, and a clock buffer on it dropped 2.6% of VSS. Rows are therefore cut
# 1.2 um above and below the partitions, rather than MACRO_ROWS_HALO_Y, which takes that row out.
set row_halo_y 1.2
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $row_halo_y

# CHANNEL ROWS
# tapcell can leave a short row beside a macro without any tap. Such a row gets one tap at
# its middle, which covers a channel of up to 12 um.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue

  set site_width [[$row getSite] getWidth]
  set middle [expr {[$box xMin] + ([$row getSiteCount] / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $middle [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 910 "$added taps added in channel rows"

