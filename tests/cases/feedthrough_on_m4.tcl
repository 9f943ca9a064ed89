read_db $::env(CASE_IN)
set pin evt_e_tag\[4\]
set box [[lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0] getBBox]
place_pin -pin_name $pin -layer M4 -pin_size {0.192 0.024} \
  -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
write_db $::env(CASE_OUT)
