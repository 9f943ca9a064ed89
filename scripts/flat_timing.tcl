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
# With the tree built, the port budgets count from the mean clock arrival at the registers. The
# top's sign-off takes that mean over the top's own registers, since the partitions are macros
# there, and the engine's ports are budgeted against it. This session also holds the eight
# partitions' registers, which move the mean and the register nearest it: in the clean build of
# 685511d the input budgets then counted from a clock 12.6 ps earlier at FF in functional mode.
# The ports keep the top's reference here, the register that the top's sign-off chose at this
# mode and corner, read from its effective SDC.
set ::clock_tree_built 1
set effective [open [need $top_out/timing/$mode/$corner_code/effective.sdc]]
set effective_text [read $effective]
close $effective
set sdc_text [read [set source [open [need $root/constraints/cpe_$mode.sdc]]]]
close $source
foreach clock {clk reg_clk} {
  # A line such as: set_input_delay ... -clock [get_clocks {clk}] ... -reference_pin [get_pins {P}] ...
  set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*"
  append pattern "-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
  set pins [regexp -all -inline -- $pattern $effective_text]
  set names {}
  foreach {match name} $pins {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    puts "FLAT ERROR the top's effective SDC names [llength $names] reference pins for $clock"
    exit 2
  }
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $sdc_text] < 0} {
    puts "FLAT ERROR constraints/cpe_$mode.sdc has no $call"
    exit 2
  }
  set reference "\[list -clock $clock -reference_pin \[get_pins {[lindex $names 0]}\]\]"
  set sdc_text [string map [list $call $reference] $sdc_text]
  puts "FLAT $mode $corner reference $clock [lindex $names 0]"
}
if {[string first "at_mean_arrival" $sdc_text] >= 0} {
  puts "FLAT ERROR constraints/cpe_$mode.sdc has a mean arrival of another clock"
  exit 2
}
set work [file join [file dirname $top_out] flat-$mode-$corner]
file mkdir $work
set flat_sdc [open $work/cpe_$mode.sdc w]
puts $flat_sdc $sdc_text
close $flat_sdc
read_sdc $work/cpe_$mode.sdc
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
