# CLOCKS
# The tester runs every clock at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The resets follow their pins directly, so the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate. It is present only when the
# partition netlists are linked under the top for a flat run.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# The tester drives the resets in step with the scan clocks, so they are timed as ordinary inputs here.
set core_clock [at_mean_arrival clk]
# Chains 0 to 8 shift on clk.
set core_inputs [get_ports {rst_n rx_valid rx_data[*] db_valid db_data[*] qh_valid qh_data[*]
                            cr_valid cr_data[*] cq_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {rx_ready db_ready qh_ready cr_ready cq_valid cq_data[*] scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER CLOCK PORTS
set register_clock [at_mean_arrival reg_clk]
# Chain 9 shifts on reg_clk.
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[9]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[9]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# CLOCK CROSSINGS
# Each chain stays on one clock, so no shift path crosses. The functional crossings are still
# asynchronous and keep their functional bound of one core period.
set_max_delay 1119 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound for the acknowledge and read data.
set_max_delay 1119 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
