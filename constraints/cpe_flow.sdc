# Repair after the clock tree times functional mode with scan enable and the chain inputs left
# free, so that hold repair also sees the shift paths into every SI pin. Sign-off holds them by
# case analysis in each mode. Test mode stays low, because the scan bypass of the reset
# synchronizers would time rst_n straight to every reset pipeline.
source $::env(CPE_FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_in[*]}]
