# Scan enable and test mode are held by the flow's SDC, and the resizer repairs no net that is
# held. Left on their ports were the 5,000 SE pins, and the 820 um test_mode net to the eight
# partitions, which reached 328.9 ps of slew at SS after detailed routing in the clean run of
# 685511d. Both are freed for repair_design here, which builds their fanout trees. The next
# stage reads the SDC again.
unset_case_analysis [get_ports {scan_en test_mode}]

# REPEATER SPACING
# repair_design spaces repeaters by the average wire resistance of the platform's estimate,
# which let the qh repeater chain in the north channel span about 140 um. In the clean build of
# a1b6435 one such span (net4895) ran on M2 beside two other bus bits, extracted at 4.3 kohm and
# 31.6 fF, and reached 341 ps of slew at SS against the 320 ps limit. Every span is held to
# CPE_MAX_WIRE_LENGTH here, which halves the RC product of such a span on any layer. The
# stage's own repair_design runs after this one as before.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(CPE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
