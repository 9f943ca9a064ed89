# Usage: sta -no_init -exit scripts/port_budgets.tcl, from the project root. BUDGET_BUILD names the
# build folder that holds signoff/cpe_bank-full and signoff/cpe-full (build), BUDGET_COMMIT the
# commit that build was made from, BUDGET_DOC the table that it writes (doc/budgets.rst), and
# BUDGET_WORK the folder for the sessions' logs (build/ownchecks/port_budgets). BUDGET_LEVELS
# limits the levels (cpe_bank cpe), and BUDGET_TOP names the top's sign-off folder where it is not
# signoff/cpe-full (signoff/cpe_eco-full for the ECO).
#
# It measures each port group of both levels against its budget in functional mode: the worst
# setup slack at SS and the worst hold slack at FF of the paths that start or end at the group,
# from the sign-off command's own netlists and parasitics, one corner a session.
set root [pwd]
set build [expr {[info exists ::env(BUDGET_BUILD)] ? $::env(BUDGET_BUILD) : "build"}]
set work [expr {[info exists ::env(BUDGET_WORK)] ? $::env(BUDGET_WORK) : "build/ownchecks/port_budgets"}]
set doc [expr {[info exists ::env(BUDGET_DOC)] ? $::env(BUDGET_DOC) : "doc/budgets.rst"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set levels [expr {[info exists ::env(BUDGET_LEVELS)] ? $::env(BUDGET_LEVELS) : "cpe_bank cpe"}]
# The top's ports count from the top's reference register (top), or from the mean arrival over
# every register of the engine that the session holds (engine), to show hold under either.
set reference [expr {[info exists ::env(BUDGET_REFERENCE)] ? $::env(BUDGET_REFERENCE) : "top"}]
if {$reference ni {top engine}} {
  puts "BUDGETS FAIL BUDGET_REFERENCE is $reference, not top or engine"
  exit 2
}
set top_folder [expr {[info exists ::env(BUDGET_TOP)] ? $::env(BUDGET_TOP) : "cpe-full"}]
set outputs [dict create cpe_bank $build/signoff/cpe_bank-full cpe $build/signoff/$top_folder]

proc need {path} {
  if {![file exists $path]} {
    puts "BUDGETS FAIL missing $path"
    exit 2
  }
  return $path
}

# PORT GROUPS
# Each group: its name, the side of the path its ports stand on (from, to, or through for the
# feedthroughs), its title, the budget as the level's SDC writes it, how the measured figure
# follows from the setup slack, the derivation, and whether hold is timed. The figure "arrival" is
# the latest input arrival that still meets (budget plus slack); "delay" and "departure" are the
# measured times (budget less slack).
set groups {
  cpe_bank {
    {bus_inputs from "Bus inputs to the bank's flops and SRAMs" 600 arrival
      "arrive by 600 ps and no earlier than 25 ps (plan, Partition port budgets)" timed}
    {feedthroughs through "Feedthroughs, input pin to the output pin that continues it" 55 delay
      "55 ps a crossing, earliest departure 25 ps (plan, Partition port budgets)" timed}
    {own_outputs to "Own outputs (lane 0 of the head and status buses)" 100 departure
      "leave by 100 ps, earliest 25 ps (plan, Partition port budgets)" timed}
    {rst_n from "rst_n" 600 arrival
      "600 ps, the bus budget, from the last flop of the top's reset pipeline" timed}
    {scan_in from "scan_in" 600 arrival
      "600 ps, the bus budget" timed}
    {scan_out to "scan_out" 655 departure
      "655 ps, the feedthrough budget, since it passes the top to its own pin" timed}
  }
  cpe {
    {link_inputs from "rx, qh and cr inputs, cq_credit" 450 arrival
      "450 ps after the clock (interface, Port timing)" timed}
    {doorbell_inputs from "db_valid, db_data" 615 arrival
      "615 ps after the clock (interface, Port timing)" timed}
    {link_outputs to "rx_ready, db_ready, qh_ready, cq_valid, cq_data, cr_ready" 505 departure
      "leave by 505 ps (interface, Port timing)" timed}
    {register_inputs from "Register port inputs (reg_clk)" 4000 arrival
      "4 ns each way (interface, Port timing)" timed}
    {register_outputs to "Register port outputs (reg_clk)" 4000 departure
      "4 ns each way (interface, Port timing)" timed}
    {rst_n from "rst_n" 1119 arrival
      "1,119 ps, one core period into its synchronizer" "no hold check: released through the synchronizer"}
    {reg_rst_n from "reg_rst_n" 8000 arrival
      "8 ns, one register clock period into its synchronizer" "no hold check: released through the synchronizer"}
  }
}

# CORNER SESSION
if {[info exists ::env(BUDGET_SESSION)]} {
  lassign $::env(BUDGET_SESSION) level corner
  set bank_out [dict get $outputs cpe_bank]
  set top_out [dict get $outputs cpe]

  foreach group {AO OA INVBUF SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
      read_liberty [need [lindex [glob -nocomplain $pattern] 0]]
    }
  }
  read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]
  read_verilog [need $bank_out/layout/final.v]
  if {$level eq "cpe"} {
    read_verilog [need $top_out/layout/final.v]
  }
  link_design $level
  if {$level eq "cpe"} {
    read_spef [need $top_out/parasitics/$corner.spef]
    foreach bank {0 1 2 3 4 5 6 7} {
      read_spef -path u_bank$bank [need $bank_out/parasitics/$corner.spef]
    }
  } else {
    read_spef [need $bank_out/parasitics/$corner.spef]
  }
  set ::clock_tree_built 1
  if {$level eq "cpe" && $reference eq "top"} {
    # The ports keep the top's reference register for their budgets (scripts/top_reference.tcl).
    source $root/scripts/top_reference.tcl
    set top_sdc $work/cpe_func_$corner.sdc
    foreach pair [top_reference_sdc BUDGETS $top_out func $corner $root/constraints/cpe_func.sdc $top_sdc] {
      puts "BUDGETS reference [join $pair { }]"
    }
    read_sdc $top_sdc
  } elseif {$level eq "cpe"} {
    read_sdc [need $root/constraints/cpe_func.sdc]
  } else {
    read_sdc [need $root/constraints/${level}_func.sdc]
  }
  set_propagated_clock [all_clocks]

  # The partition's groups follow its SDC: lane 0 of the head and status buses is the bank's own.
  if {$level eq "cpe_bank"} {
    set own {}
    set passed {}
    foreach port [get_ports {head_w_* stat_w_*}] {
      regexp {^(\w+)_w_(\w+)\[(\d+)\]$} [get_full_name $port] -> bus field bit
      set lane [expr {[llength [get_ports "${bus}_w_$field\[*\]"]] - [llength [get_ports "${bus}_e_$field\[*\]"]]}]
      if {$bit < $lane} {
        lappend own $port
      } else {
        lappend passed $port
      }
    }
    set ports [dict create \
      bus_inputs [get_ports {evt_w_* ret_w_* take_w_* head_e_* stat_e_*}] \
      feedthroughs [concat [get_ports {evt_e_* ret_e_* take_e_*}] $passed] \
      own_outputs $own \
      rst_n [get_ports rst_n] \
      scan_in [get_ports scan_in] \
      scan_out [get_ports scan_out]]
  } else {
    set ports [dict create \
      link_inputs [get_ports {rx_valid rx_data[*] qh_valid qh_data[*] cr_valid cr_data[*] cq_credit}] \
      doorbell_inputs [get_ports {db_valid db_data[*]}] \
      link_outputs [get_ports {rx_ready db_ready qh_ready cr_ready cq_valid cq_data[*]}] \
      register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] \
      register_outputs [get_ports {reg_ack reg_rdata[*]}] \
      rst_n [get_ports rst_n] \
      reg_rst_n [get_ports reg_rst_n]]
  }

  # The worst slack and the endpoints below zero over every path of the group: from its inputs
  # to the level's flops and macros, from anywhere to its outputs, or from the bus inputs to the
  # feedthrough outputs.
  proc measure {side group_ports delay} {
    set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    switch $side {
      from {
        lappend options -from $group_ports
      }
      to {
        lappend options -to $group_ports
      }
      through {
        lappend options -from [get_ports {evt_w_* ret_w_* take_w_* head_e_* stat_e_*}] -to $group_ports
      }
    }
    set worst ""
    set below 0
    set count 0
    foreach end [find_timing_paths {*}$options] {
      set pin [[$end vertex] pin]
      if {$side eq "from" && [$pin is_top_level_port]} {
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr below
      }
    }
    return [list $worst $below $count]
  }

  set delay [dict get {SS max FF min} $corner]
  set table [open $work/${level}_$corner.txt w]
  foreach group [dict get $groups $level] {
    set name [lindex $group 0]
    set side [lindex $group 1]
    set group_ports [dict get $ports $name]
    if {![llength $group_ports]} {
      puts $table [list failure "no port in group $name"]
      continue
    }
    lassign [measure $side $group_ports $delay] worst below count
    if {$worst eq "" && $corner eq "FF" && [lindex $group 6] ne "timed"} {
      puts $table [list $name untimed 0 0]
      continue
    }
    if {$worst eq ""} {
      puts $table [list failure "no timed path in group $name at $corner"]
      continue
    }
    puts $table [list $name $worst $below $count]
  }
  close $table
  exit 0
}

# SESSIONS
file mkdir $work
if {![info exists ::env(BUDGET_COMMIT)]} {
  puts "BUDGETS FAIL BUDGET_COMMIT names no commit"
  exit 2
}
set results [dict create]
set failures {}
foreach level $levels {
  foreach corner {SS FF} {
    set ::env(BUDGET_SESSION) [list $level $corner]
    set log $work/${level}_$corner.log
    set out $work/${level}_$corner.txt
    file delete $out
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] > $log 2>@1}] || ![file exists $out]} {
      lappend failures "the $level session at $corner stopped (see $log)"
      continue
    }
    set file [open $out]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[lindex $line 0] eq "failure"} {
        lappend failures "$level: [lindex $line 1]"
      } else {
        lassign $line name worst below count
        dict set results $level $name $corner [list $worst $below $count]
      }
    }
    close $file
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "BUDGETS FAIL $failure"
  }
  exit 1
}

# TABLE
set titles {cpe_bank "Partition (cpe_bank)" cpe "Top (cpe)"}
set heading "Port budgets against measured slack"
set rule [string repeat "=" [string length $heading]]
set lines [list $rule $heading $rule ""]
lappend lines "Generated by \`\`scripts/port_budgets.tcl\`\` from the sign-off command's netlists and" \
  "parasitics of the build of $::env(BUDGET_COMMIT) (functional mode), one corner a session. Do not" \
  "edit by hand." ""
lappend lines "Setup slack is the worst over the group's paths at SS, hold slack the worst at FF, with" \
  "the derates and uncertainties of the level's SDC. For an input group the measured figure is" \
  "the latest arrival that still meets (budget plus slack), for an output group the time the" \
  "worst output leaves (budget less slack), and for the feedthroughs the worst crossing. The" \
  "endpoints column counts those below zero at SS, then at FF, of all timed endpoints." ""
if {$reference eq "top"} {
  lappend lines "The top's budgets count from the reference register that the top's sign-off chose at" \
    "each corner, with the partitions' netlists and parasitics linked under it." ""
} else {
  lappend lines "The top's budgets count from the mean clock arrival over every register of the engine," \
    "the partitions' included, with their netlists and parasitics linked under the top." ""
}
foreach level $levels {
  set title [dict get $titles $level]
  lappend lines $title [string repeat "=" [string length $title]] ""
  lappend lines ".. list-table::" "   :header-rows: 1" "" \
    "   * - Port group" "     - Budget" "     - Setup slack, SS (ps)" "     - Measured (ps)" \
    "     - Hold slack, FF (ps)" "     - Endpoints below zero"
  foreach group [dict get $groups $level] {
    lassign $group name side title budget kind derivation hold_rule
    lassign [dict get $results $level $name SS] setup setup_below setup_count
    lassign [dict get $results $level $name FF] hold hold_below hold_count
    set measured [expr {$kind eq "arrival" ? $budget + $setup : $budget - $setup}]
    if {$hold eq "untimed"} {
      set hold_text $hold_rule
    } else {
      set hold_text [format "%+.1f" $hold]
    }
    lappend lines "   * - $title" "     - $derivation" [format "     - %+.1f" $setup] \
      [format "     - %s %.1f" $kind $measured] "     - $hold_text" \
      "     - $setup_below of $setup_count, $hold_below of $hold_count"
  }
  lappend lines ""
}
set file [open $doc w]
puts $file [join $lines "\n"]
close $file
puts "BUDGETS written to $doc from the build of $::env(BUDGET_COMMIT)"
