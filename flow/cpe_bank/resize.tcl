# SETUP REPAIR
# The flow repairs timing only after the clock tree. Setup is repaired here on the placed netlist
# as well, so that the tree is built on a placement that is already close to the period.
repair_timing -setup -skip_pin_swap -repair_tns 100
report_worst_slack -max
report_tns
