# Usage: openroad -gui -no_splash with IMAGE_DB, IMAGE_PNG, IMAGE_RESOLUTION (um a pixel) and
# optionally IMAGE_AREA (x0 y0 x1 y1 in um); run with QT_QPA_PLATFORM=offscreen.
read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE_PNG)
exit
