set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Every DFFHQN flop becomes its SDFH twin after this step, so it is counted at that size.
set cell_area 0.0
set sram_width 0.0
set sram_height 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_width [ord::dbu_to_microns [$master getWidth]]
    set sram_height [ord::dbu_to_microns [$master getHeight]]
    incr sram_count
    continue
  }
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    set master [$db findMaster [string map {DFFHQN SDFH} $name]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# OUTLINE
# The height is the strip's row height less its north channel. The SRAMs stand in a band along
# the south edge, each behind its pin channel, and the band and its row halo hold no cells.
set margin $::env(BANK_CORE_MARGIN)
set die_height $::env(BANK_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set channel $::env(BANK_SRAM_CHANNEL)
set band_width [expr {$sram_count * ($channel + $sram_width) + $::env(MACRO_ROWS_HALO_X)}]
set band_height [expr {$sram_height + $::env(MACRO_ROWS_HALO_Y)}]
set band_area [expr {$band_width * $band_height}]

set free_area [expr {$cell_area * 100.0 / $::env(BANK_FREE_UTILIZATION)}]
set site_width 0.054
set core_width [expr {ceil(($free_area + $band_area) / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

puts [format "Bank outline: cell area %.1f um2 with scan flops, free area %.1f um2 at %s%%" \
  $cell_area $free_area $::env(BANK_FREE_UTILIZATION)]
puts [format "Bank outline: SRAM band %.2f x %.2f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $band_width $band_height $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
