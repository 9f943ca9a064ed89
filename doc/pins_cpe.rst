cpe pin order
=============

The ``cpe`` layout is 854.064 x 108.000 um and has 367 signal pins. The supply pins are the straps of the LEF abstract and are not listed.

This file is written by scripts/pin_order.tcl from build/cpe/final.odb (SHA-256 3d57a70482afc088...). It is regenerated with ``make pin-orders`` and is not edited by hand.

Edges
-----

=====  ====  ======
Edge   Pins  Layers
=====  ====  ======
west   208   M4
north  51    M5
south  108   M5
=====  ====  ======

Pins
----

Pins are listed clockwise from the south-west corner, so the west edge runs from south to north, the north edge from west to east, the east edge from north to south and the south edge from east to west. A position is the pin centre in um from the lower-left corner of the die, y on the west and east edges and x on the north and south edges. Bits of a bus that follow each other on one edge and layer share a row, and the range gives the first and the last bit in that order.

===============  =====  =====  ==================
Pin              Edge   Layer  Position (um)
===============  =====  =====  ==================
reg_rdata[31:0]  west   M4     1.020 to 16.860
reg_ack          west   M4     17.388
reg_wdata[31:0]  west   M4     17.916 to 33.756
reg_addr[15:0]   west   M4     34.284 to 41.964
reg_we           west   M4     42.492
reg_req          west   M4     42.972
reg_rst_n        west   M4     43.500
reg_clk          west   M4     44.028
db_ready         west   M4     44.508
db_data[47:0]    west   M4     45.036 to 69.084
db_valid         west   M4     69.612
rx_ready         west   M4     70.140
rx_data[47:0]    west   M4     70.620 to 94.716
rx_valid         west   M4     95.244
scan_out[9:0]    west   M4     95.724 to 100.332
scan_in[9:0]     west   M4     100.860 to 105.468
test_mode        west   M4     105.996
scan_en          west   M4     106.476
rst_n            west   M4     107.004
clk              north  M5     472.140
qh_valid         north  M5     640.572
qh_data[0:47]    north  M5     644.892 to 848.748
qh_ready         north  M5     853.068
cq_data[63:0]    south  M5     91.404 to 38.172
cq_valid         south  M5     37.308
cq_credit        south  M5     36.492
cr_ready         south  M5     35.628
cr_data[39:0]    south  M5     34.812 to 1.836
cr_valid         south  M5     1.020
===============  =====  =====  ==================
