# Usage: sta -no_init -exit scripts/flat_timing.tcl, from the project root, with
# FLAT_MODE (func or shift) and FLAT_CORNER (slow or fast) in the environment. FLAT_TOP and
# FLAT_BANK name the sign-off output folders of the two levels, and FLAT_OUT the folder for the
# session's own SDC and parasitics.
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
# The timer does not join the pieces of a net at a partition pin, so a net that crosses one
# would keep only its top piece. scripts/flat_spef.py writes every such net as one D_NET of
# edges.spef and leaves the other nets in copies of the two extractions. Every partition copy
# reads the partition's copy under its instance path, and its own file of the port nets that
# meet no top net there where it has one.
set banks {}
foreach cell [get_cells -filter "ref_name == cpe_bank" *] {
  lappend banks [get_full_name $cell]
}
if {[llength $banks] != 8} {
  puts "FLAT ERROR found [llength $banks] instances of cpe_bank, expected 8"
  exit 2
}
set flat_out [file join [file dirname $top_out] flat-$mode-$corner]
if {[info exists ::env(FLAT_OUT)]} {
  set flat_out $::env(FLAT_OUT)
}
set spef_out $flat_out/parasitics
set command [list python3 $root/scripts/flat_spef.py --out $spef_out \
  --top [need $top_out/parasitics/$corner_code.spef] --partition [need $bank_out/parasitics/$corner_code.spef]]
foreach bank $banks {
  lappend command --instance $bank
}
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  puts "FLAT ERROR scripts/flat_spef.py could not join the parasitics"
  exit 2
}
puts $output
read_spef $spef_out/cpe.spef
foreach bank $banks {
  read_spef -path $bank $spef_out/cpe_bank.spef
  set own $spef_out/cpe_bank.[regsub -all {[^A-Za-z0-9_]} $bank _].spef
  if {[file exists $own]} {
    read_spef -path $bank $own
  }
}
read_spef $spef_out/edges.spef

# Any driver without its full network would be timed on pin loads alone. A driver with no load
# (a floating output of a spare or clock load cell, or an unused port) has no wire and is not
# extracted, so only those with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
        $annotation -> unannotated unannotated_names partial partial_names]} {
  puts $annotation
  puts "FLAT ERROR cannot read the parasitic annotation report"
  exit 2
}
set names [lsearch -all -inline -not [lmap name [split $unannotated_names "\n"] {string trim $name}] {}]
if {[llength $names] != $unannotated} {
  puts "FLAT ERROR the annotation report lists [llength $names] of $unannotated unannotated drivers"
  exit 2
}
set loaded {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT ERROR unannotated driver $name is not found"
    exit 2
  }
  # The timer gives NULL for the net of an unconnected pin.
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  sta::redirect_string_begin
  report_net [get_full_name $net]
  if {![regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads]} {
    puts "FLAT ERROR cannot count the loads of $name"
    exit 2
  }
  if {$loads} {
    lappend loaded $name
  }
}
puts "FLAT $mode $corner parasitics unannotated $unannotated loaded [llength $loaded] partial $partial"
if {[llength $loaded] || $partial} {
  puts [string trim "[lrange $loaded 0 9]\n$partial_names"]
  puts "FLAT ERROR [llength $loaded] drivers with loads unannotated and $partial partly annotated"
  exit 2
}

# CONSTRAINTS
# The ports keep the top's reference register for their budgets (scripts/top_reference.tcl).
source $root/scripts/top_reference.tcl
set ::clock_tree_built 1
set flat_sdc $flat_out/cpe_$mode.sdc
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
# With FLAT_EDGES set, the paths that cross a partition's edge are compared with the top's
# sign-off, which reads the partitions' timing models there: setup at the slow corner, hold at
# the fast one. The top's figure is the worst endpoint of its report (timing/MODE/CORNER/sta.tsv)
# whose worst path starts at a partition pin and ends in the top logic, or starts in the top logic
# and ends at a partition pin. Flat timing at that endpoint must agree within 1 ps.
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
    puts [format "FLAT %s %s edge %s %s worst flat %.1f ps (%s), worst top %.1f ps (%s)" \
      $mode $corner $kind $check $flat_slack $flat_end $top_slack $top_end]

    # The two worst endpoints can differ, so the judgement is at the top's worst endpoint. Where
    # that endpoint is a partition pin, the flat path runs through it.
    if {$kind eq "partition_to_top"} {
      set arguments [list -through $bank_outputs -to [get_pins -quiet $top_end]]
      if {![llength [get_pins -quiet $top_end]]} {
        set arguments [list -through $bank_outputs -to [get_ports -quiet $top_end]]
      }
    } else {
      set arguments [list -from $top_starts -through [get_pins -quiet $top_end]]
    }
    if {![llength [lindex $arguments end]]} {
      puts "FLAT ERROR the top's endpoint $top_end is not found in the flat netlist"
      exit 2
    }
    set path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      puts "FLAT ERROR no flat $kind path at $top_end"
      exit 2
    }
    set same_slack [get_property [lindex $path 0] slack]
    set difference [expr {$top_slack - $same_slack}]
    puts [format "FLAT %s %s edge %s %s at %s flat %.1f ps, top %.1f ps, difference %+.1f ps" \
      $mode $corner $kind $check $top_end $same_slack $top_slack $difference]
    if {abs($difference) > 1.0} {
      set edges_failed 1
    }
  }
  puts "FLAT $mode $corner EDGES [expr {$edges_failed ? {FAIL} : {PASS}}]"
  exit $edges_failed
}
exit $failed
