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

# PARTITION EDGES
# With FLAT_EDGES set, the worst path of each kind that crosses a partition's edge is compared
# with the top's sign-off, which reads the partitions' timing models there: setup at the slow
# corner, hold at the fast one. The top's figure is the worst endpoint of its report
# (timing/MODE/CORNER/sta.tsv) whose worst path starts at a partition pin and ends in the top
# logic, or starts in the top logic and ends at a partition pin. They must agree within 1 ps.
if {[info exists ::env(FLAT_EDGES)]} {
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set bank_inputs {}
  set bank_outputs {}
  foreach pin [get_pins -of_objects [get_cells u_bank*]] {
    if {[get_property $pin direction] eq "input"} {
      lappend bank_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend bank_outputs $pin
    }
  }
  set top_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![string match u_bank* [get_full_name $pin]]} {
      lappend top_ends $pin
    }
  }
  set top_starts [all_inputs -no_clocks]
  foreach pin [all_registers -clock_pins] {
    if {![string match u_bank* [get_full_name $pin]]} {
      lappend top_starts $pin
    }
  }
  set flat [dict create]
  foreach {kind arguments} [list partition_to_top [list -through $bank_outputs -to $top_ends] \
                               top_to_partition [list -from $top_starts -through $bank_inputs]] {
    set path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      puts "FLAT ERROR no $kind path at $corner"
      exit 2
    }
    dict set flat $kind [list [get_property [lindex $path 0] slack] \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
  }

  set report [need $top_out/timing/$mode/$corner_code/sta.tsv]
  set top [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 2] ne $check} {
      continue
    }
    lassign [lrange $fields 4 6] slack endpoint startpoint
    set kind ""
    if {[regexp {^u_bank[0-7]/} $startpoint] && ![regexp {^u_bank[0-7]/} $endpoint]} {
      set kind partition_to_top
    } elseif {[regexp {^u_bank[0-7]/} $endpoint] && ![regexp {^u_bank[0-7]/} $startpoint]} {
      set kind top_to_partition
    }
    if {$kind ne "" && (![dict exists $top $kind] || $slack * 1e3 < [lindex [dict get $top $kind] 0])} {
      dict set top $kind [list [expr {$slack * 1e3}] $endpoint]
    }
  }
  close $file

  set edges_failed 0
  foreach kind {partition_to_top top_to_partition} {
    if {![dict exists $top $kind]} {
      puts "FLAT ERROR the top's report $report holds no $kind endpoint"
      exit 2
    }
    lassign [dict get $flat $kind] flat_slack flat_end
    lassign [dict get $top $kind] top_slack top_end
    set difference [expr {$top_slack - $flat_slack}]
    puts [format "FLAT %s %s edge %s %s flat %.1f ps (%s), top %.1f ps (%s), difference %+.1f ps" \
      $mode $corner $kind $check $flat_slack $flat_end $top_slack $top_end $difference]
    if {abs($difference) > 1.0} {
      set edges_failed 1
    }
  }
  puts "FLAT $mode $corner EDGES [expr {$edges_failed ? {FAIL} : {PASS}}]"
  exit $edges_failed
}
exit $failed
