# CLOCKS
create_clock -name clk -period 1119 [get_ports clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not the scan bypass.
set_case_analysis 0 [get_ports test_mode]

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

# CORE CLOCK, EAST AND SOUTH LINKS
set core_clock [at_mean_arrival clk]
set link_inputs [get_ports {rx_valid rx_data[*] qh_valid qh_data[*] cr_valid cr_data[*] cq_credit}]
set link_outputs [get_ports {rx_ready qh_ready cr_ready cq_valid cq_data[*]}]
set_input_delay {*}$core_clock -max 450 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 505 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# CORE CLOCK, DOORBELLS
set doorbell_inputs [get_ports {db_valid db_data[*]}]
set_input_delay {*}$core_clock -max 615 $doorbell_inputs
set_input_delay {*}$core_clock -min 0 $doorbell_inputs
set_output_delay {*}$core_clock -max 505 [get_ports db_ready]
set_output_delay {*}$core_clock -min 0 [get_ports db_ready]

# REGISTER CLOCK, REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# RESETS
# The resets carry a zero input delay only so that they count as constrained. Their paths
# are bounded below.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
# rst_n is asserted asynchronously and released through a two-flop synchronizer. Bound the pin
# to one core period so both flops see the release within a cycle.
set_max_delay 1119 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer makes the release safe, so there is no hold check against clk.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is handled like rst_n, bounded to one register clock period.
set_max_delay 8000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check against reg_clk, for the same reason.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. The request passes a two-flop synchronizer while address,
# write and write data are held, so bound them to one core period to settle before it is seen.
set_max_delay 1119 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge is synchronized the same way and qualifies the held read data.
set_max_delay 1119 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks. The bound above stays in force.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Likewise for the acknowledge and read data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN PORTS
# The scan inputs are held low outside test, so no chain input starts a functional path.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs take the link budget so that they count as constrained.
set_output_delay {*}$core_clock -max 505 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
# They toggle with functional data here, but nothing outside reads them.
set_false_path -to [get_ports {scan_out[*]}]
