# Repair after the clock tree times functional mode with scan enable and the chain inputs left
# free, so that hold repair also sees the shift paths into every SI pin. Sign-off holds them by
# case analysis in each mode. Test mode stays low, because the scan bypass of the reset
# synchronizers would time rst_n straight to every reset pipeline.
source $::env(CPE_FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_in[*]}]

# SHIFT HOLD
# The chain inputs take the shift mode's hold budget, so that hold repair pads each path from a
# scan_in port to its first SI pin. They get no setup budget here.
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[9]}]

# RESET REMOVAL
# In shift mode the resets are timed as ordinary inputs, so removal at the synchronizer flops is
# checked there. The functional SDC drops the check, so it is put back for repair. The added
# delay is harmless in functional mode, where the pins are bounded by one clock period.
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]

# INPUT HOLD AGAINST EITHER REFERENCE
# The input budgets count from the mean clock arrival at the top's own registers. Counted instead
# from the mean over every register of the engine, the partitions' included, the reference stood
# 12.6 ps earlier at FF, and the link and doorbell inputs missed hold by up to 2.6 ps. Repair
# therefore pads their hold paths against an arrival 15 ps earlier than the budget, which their
# setup slack pays for.
set_input_delay {*}$core_clock -min -15 [concat $link_inputs $doorbell_inputs]
