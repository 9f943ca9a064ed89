# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is high while the chain shifts, so every flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole test. Nothing in the bank reads the pin.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SCAN CHAIN
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in]
set_input_delay {*}$core_clock -min 25 [get_ports scan_in]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out]
set_output_delay {*}$core_clock -min [expr {8 - 25}] [get_ports scan_out]

# BUS PORTS AND RESET
# The functional budgets stand in shift mode too. The feedthroughs still join partitions,
# and the hold minima are the same at any period.
set own_outputs {}
set passed_lanes {}
foreach port [get_ports {head_w_* stat_w_*}] {
  regexp {^(\w+)_w_(\w+)\[(\d+)\]$} [get_full_name $port] -> group field bit
  set lane_width [expr {[llength [get_ports "${group}_w_$field\[*\]"]] - [llength [get_ports "${group}_e_$field\[*\]"]]}]
  if {$bit < $lane_width} {
    lappend own_outputs $port
  } else {
    lappend passed_lanes $port
  }
}

set inputs [get_ports {evt_w_* ret_w_* take_w_* head_e_* stat_e_* rst_n}]
set feedthrough_outputs [concat [get_ports {evt_e_* ret_e_* take_e_*}] $passed_lanes]

set_input_delay {*}$core_clock -max 600 $inputs
set_input_delay {*}$core_clock -min 25 $inputs
set_output_delay {*}$core_clock -max [expr {1119 - 35 - 655}] $feedthrough_outputs
set_output_delay {*}$core_clock -min [expr {8 - 25}] $feedthrough_outputs
set_output_delay {*}$core_clock -max [expr {1119 - 35 - 100}] $own_outputs
set_output_delay {*}$core_clock -min [expr {8 - 25}] $own_outputs
