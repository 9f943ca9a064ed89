read_db $::env(CASE_IN)
set block [ord::get_db_block]

# One spare gate moved by ten sites, another with an input taken off the tie-low net.
set gate [$block findInst spare_directory_b20_nand2_0]
set location [$gate getLocation]
$gate setPlacementStatus PLACED
$gate setLocation [expr {[lindex $location 0] + 540}] [lindex $location 1]
$gate setPlacementStatus FIRM

set gate [$block findInst spare_directory_b20_nor2_0]
set low [$block findNet spare_directory_b20_low]
$gate setDoNotTouch 0
$low setDoNotTouch 0
[$gate findITerm B] disconnect
$low setDoNotTouch 1
$gate setDoNotTouch 1
write_db $::env(CASE_OUT)
