# CORE RESET ON THE REGISTER CLOCK
# rst_n now also reaches reg_clk flops, through the register port's copy of the core reset.
# Both clocks are one 100 MHz test clock here, and the tester drives rst_n in step with it, so
# the path gets the whole period in place of the one-core-period bound between the clocks.
set_max_delay 10000 -from [get_ports rst_n] -to [get_clocks reg_clk]
