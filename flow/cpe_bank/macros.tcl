set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(BANK_SRAM_CHANNEL)]

# SRAM ROW
# The SRAMs stand side by side on the south edge, west half, in name order from the west. Every
# pin is on the west edge, so each keeps a channel of its own on that side for the pin wiring.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}

set x [$core xMin]
foreach entry [lsort -index 0 $srams] {
  set inst [lindex $entry 1]
  set x [expr {$x + $channel}]
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$core yMin]]] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {[[$inst getBBox] xMax]}]
}

# KEEP-OUT
# The band of SRAMs, pin channels and row halo has no rows, but global placement does not know
# that and would pull tie cells and buffers into the channels. A placement blockage over the
# whole band keeps them out.
set row_halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set row_halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set top [expr {[[[lindex $srams 0 1] getBBox] yMax] + $row_halo_y}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$x + $row_halo_x}] $top
