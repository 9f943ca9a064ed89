# PARASITICS BY CORNER
# The stock report reads the extracted parasitics once, which leaves the fast corner a few ps off
# sign-off, so they are read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  puts [format "Final %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# CLOCK AT THE PORT REGISTERS
# Registers that capture an input bus or launch an output of this bank, with their clock latency
# against the mean over every register. The SDC's helper gives the latencies.
source /opt/signoff/sdc.tcl
set bus_inputs [get_ports {evt_w_* ret_w_* take_w_* head_e_* stat_e_* rst_n}]
set port_registers [concat \
  [get_fanout -flat -from $bus_inputs -endpoints_only -only_cells] \
  [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells]]
set port_names {}
foreach inst $port_registers {
  dict set port_names [get_full_name $inst] 1
}

dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner $::env(CORNERS) {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set latency [expr {[dict get $corners $corner] * 1e12}]
      lappend all $latency
      if {[dict exists $port_names [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "Clock %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
    if {[llength $ports]} {
      puts [format "Clock %s %s: %d port registers, latency %.1f to %.1f ps, %.1f to %.1f ps off the mean" \
        $clock $corner [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
        [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    }
  }
}
