# Usage: sta -no_init -exit scripts/flat_timing.tcl, from the project root, with
# FLAT_MODE (func or shift) and FLAT_CORNER (slow or fast) in the environment. FLAT_TOP and
# FLAT_BANK name the sign-off output folders of the two levels.
set root [pwd]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/signoff/cpe-full"}]
set bank_out [expr {[info exists ::env(FLAT_BANK)] ? $::env(FLAT_BANK) : "build/signoff/cpe_bank-full"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 2
  }
  return $path
}

# LIBRARIES
set corner_code [dict get {slow SS fast FF} $corner]
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*] 0]]
  }
}
read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]

# NETLISTS
# The partition netlist defines cpe_bank, which the top netlist instantiates eight times.
read_verilog [need $bank_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design cpe

# PARASITICS
# Each copy takes the partition's own extraction under its instance path.
read_spef [need $top_out/parasitics/$corner_code.spef]
foreach bank {0 1 2 3 4 5 6 7} {
  read_spef -path u_bank$bank [need $bank_out/parasitics/$corner_code.spef]
}

# CONSTRAINTS
# The ports keep the top's reference register for their budgets (scripts/top_reference.tcl).
source $root/scripts/top_reference.tcl
set ::clock_tree_built 1
set flat_sdc [file join [file dirname $top_out] flat-$mode-$corner cpe_$mode.sdc]
foreach pair [top_reference_sdc FLAT $top_out $mode $corner_code $root/constraints/cpe_$mode.sdc $flat_sdc] {
  puts "FLAT $mode $corner reference [join $pair { }]"
}
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# REPORT
# Setup is judged at the slow corner and hold at both.
set failed 0
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap} -digits 1
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "FLAT %s %s setup_wns_ps %.1f tns_ps %.1f" $mode $corner $setup $setup_tns]
  if {$setup < 0} {
    set failed 1
  }
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout cap} -digits 1
# The timer works in seconds.
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "FLAT %s %s hold_wns_ps %.1f tns_ps %.1f" $mode $corner $hold $hold_tns]
if {$hold < 0} {
  set failed 1
}
puts "FLAT $mode $corner [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
