# MODE
# The flow reads the functional constraints with scan_en and test_mode left free. Held at 0, the
# scan_en net kept its single driver for 3,007 loads, since repair passes over a constant net,
# and the scan paths got no hold repair. Sign-off holds both pins in each mode by case analysis.
source $::env(BANK_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
