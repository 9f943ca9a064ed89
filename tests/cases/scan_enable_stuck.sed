0,/\.SE(scan_en)/s//.SE(1'b0)/
