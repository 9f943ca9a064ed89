# Scan enable is held low by the flow's SDC, so the resizer would leave its 5,000 SE pins on
# the port. It is freed for repair_design here, which builds its fanout tree. The next stage
# reads the SDC again.
unset_case_analysis [get_ports scan_en]
