# CLOCK
create_clock -name clk -period 1119 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is low in functional mode, so the flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off. The bank has no reset synchronizer, so nothing in it reads the pin.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
# The ports take the driver and load locked for the top's ports. The feedthrough buffers of a
# neighbouring bank are stronger than this driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# PORT GROUPS
# Lane 0 of the head and status buses is this bank's own, and lanes 1 to 7 pass through.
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

set bus_inputs [get_ports {evt_w_* ret_w_* take_w_* head_e_* stat_e_*}]
set feedthrough_outputs [concat [get_ports {evt_e_* ret_e_* take_e_*}] $passed_lanes]

# BUS INPUTS
# Every bus reaches any partition pin by 600 ps at the slow corner. The earliest arrival is at
# u_bank0, one SLVT flop (20 ps) and one buffer (10 ps) after the top's launch at the fast
# corner with the early derate, which is rounded down to 25 ps.
set_input_delay {*}$core_clock -max 600 $bus_inputs
set_input_delay {*}$core_clock -min 25 $bus_inputs

# FEEDTHROUGH OUTPUTS
# A feedthrough may take 55 ps, so its output leaves by 655 ps. The timer also takes the 35 ps
# setup uncertainty from a port-to-port path, which has no clock inside the partition, so that
# is added back here and the feedthrough keeps its whole 55 ps.
set_output_delay {*}$core_clock -max [expr {1119 - 35 - 655}] $feedthrough_outputs

# Every output must arrive no earlier than the 25 ps that the next partition or the top assumes
# at its inputs. The 8 ps hold uncertainty is counted once, at the capturing flop.
set_output_delay {*}$core_clock -min [expr {8 - 25}] $feedthrough_outputs

# OWN OUTPUTS
# Lane 0 of the head and status buses leaves 100 ps after the clock, with the setup
# uncertainty counted at the top's capturing flop as for the feedthroughs.
set_output_delay {*}$core_clock -max [expr {1119 - 35 - 100}] $own_outputs
set_output_delay {*}$core_clock -min [expr {8 - 25}] $own_outputs

# RESET
# rst_n comes from the last flop of the top's reset pipeline and is registered once more here.
set_input_delay {*}$core_clock -max 600 [get_ports rst_n]
set_input_delay {*}$core_clock -min 25 [get_ports rst_n]

# SCAN PORTS
# scan_in enters on the bus budget. scan_out only passes through the top to its own scan_out
# pin, which functional mode does not time, so it takes the feedthrough budget instead of the
# 100 ps of a bank flop.
set_input_delay {*}$core_clock -max 600 [get_ports scan_in]
set_input_delay {*}$core_clock -min 25 [get_ports scan_in]
set_output_delay {*}$core_clock -max [expr {1119 - 35 - 655}] [get_ports scan_out]
set_output_delay {*}$core_clock -min [expr {8 - 25}] [get_ports scan_out]
