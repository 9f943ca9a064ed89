# Usage: sta -no_init -exit scripts/flat_timing.tcl, from the project root, with
# FLAT_MODE (func or shift) and FLAT_CORNER (slow or fast) in the environment. FLAT_TOP and
# FLAT_BANK name the sign-off output folders of the two levels, FLAT_OUT the folder for the
# session's own SDC and parasitics, and FLAT_EXTRA_SDC any further SDC files of the mode.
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
# The sequential libraries are read as copies without the clock gates' condition on their clock
# arcs, because OpenSTA disables those arcs with scan_en at 1 and leaves the gated registers
# unclocked in shift mode.
source $root/scripts/clock_gate_library.tcl
set corner_code [dict get {slow SS fast FF} $corner]
set flat_out [file join [file dirname $top_out] flat-$mode-$corner]
if {[info exists ::env(FLAT_OUT)]} {
  set flat_out $::env(FLAT_OUT)
}
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set library [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*] 0]]
    if {$group eq "SEQ"} {
      set library [clock_gate_library FLAT $library $flat_out/libraries]
    }
    read_liberty $library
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
# An ECO's own constraints of the mode (FLAT_EXTRA_SDC) follow the base ones, as in its sign-off.
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    read_sdc [need $root/$extra]
  }
}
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
# With FLAT_EDGES set, the 40 worst endpoints of each kind in the top's sign-off report, from a
# partition pin into the top and from the top to a partition pin, are timed flat through the
# same partition pins: setup at the slow corner, hold at the fast one. The top may be at most
# 5 ps optimistic at any of them. FLAT_TOP_REPORT can name another copy of the report.
if {[info exists ::env(FLAT_EDGES)]} {
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set roles [list $check "output $check"]

  # Top paths on the views
  # A session of the top on the partition views, set up as its sign-off times it, finds the
  # top's path at each endpoint and the partition pins that it crosses.
  set ::env(FLAT_OUT) $flat_out
  set ::env(FLAT_TOP) $top_out
  file delete $flat_out/edge_paths.txt
  set status [catch {exec openroad -no_init -no_splash -threads [sta::thread_count] -exit \
    $root/scripts/edge_paths.tcl 2>@1} output]
  set lines [split $output "\n"]
  foreach line $lines {
    if {[string match "FLAT *" $line]} {
      puts $line
    }
  }
  if {$status} {
    puts [join [lsearch -all -inline -not [lrange $lines end-9 end] "FLAT *"] "\n"]
    puts "FLAT ERROR the session on the partition views stopped"
    exit 2
  }
  set file [open [need $flat_out/edge_paths.txt]]
  set records [split [string trim [read $file]] "\n"]
  close $file

  # Pins inside each partition
  set inside_starts [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(u_bank[0-7])/} [get_full_name $pin] -> bank]} {
      dict lappend inside_starts $bank $pin
    }
  }
  set inside_ends [dict create]
  foreach pin [sta::endpoints] {
    if {[regexp {^(u_bank[0-7])/} [get_full_name $pin] -> bank]} {
      dict lappend inside_ends $bank $pin
    }
  }

  # Flat paths
  # A path that starts in a partition starts at any of its registers. One that ends at a
  # partition pin ends at any register inside that partition, which is what the view's
  # constraint arc stands for, and not beyond a feedthrough. An endpoint that cannot be timed
  # flat is reported and the others are still compared, but the run then stops with exit 2.
  set edges_failed 0
  set untimed 0
  set empty 0
  set summary [dict create]
  foreach record $records {
    lassign $record kind record_check endpoint top_slack views_slack start_kind start crossed
    switch $start_kind {
      partition {
        set from [expr {[dict exists $inside_starts $start] ? [dict get $inside_starts $start] : {}}]
      }
      cell {
        set from [get_cells -quiet $start]
      }
      default {
        set from [get_ports -quiet $start]
      }
    }
    if {$kind eq "partition_to_top"} {
      set to [get_pins -quiet $endpoint]
      if {![llength $to]} {
        set to [get_ports -quiet $endpoint]
      }
    } else {
      set bank [lindex [split $endpoint /] 0]
      set to [expr {[dict exists $inside_ends $bank] ? [dict get $inside_ends $bank] : {}}]
    }
    set arguments [list -from $from]
    set missing [expr {$record_check ne $check || ![llength $from] || ![llength $to] || ![llength $crossed]}]
    foreach name $crossed {
      set pin [get_pins -quiet $name]
      set missing [expr {$missing || ![llength $pin]}]
      lappend arguments -through $pin
    }
    if {$missing} {
      puts "FLAT ERROR $kind endpoint $endpoint, its start $start or a pin of [join $crossed ,] is not found flat"
      incr untimed
      continue
    }

    set path ""
    foreach candidate [find_timing_paths {*}$arguments -to $to -path_delay $delay -sort_by_slack] {
      if {[$candidate check_role] in $roles} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      puts "FLAT ERROR no flat $check path from $start through [join $crossed ,] to $endpoint"
      incr untimed
      continue
    }
    set flat_slack [get_property $path slack]
    set flat_end [get_full_name [get_property $path endpoint]]
    set difference [expr {$top_slack - $flat_slack}]
    set place [expr {$flat_end eq $endpoint ? $endpoint : "$endpoint ($flat_end)"}]
    puts [format "FLAT %s %s edge %s %s at %s through %s flat %.1f ps, top %.1f ps, difference %+.1f ps" \
      $mode $corner $kind $check $place [join $crossed ,] $flat_slack $top_slack $difference]
    if {$difference > 5.0} {
      set edges_failed 1
    }

    if {![dict exists $summary $kind]} {
      dict set summary $kind [list 0 $difference $endpoint $difference $endpoint]
    }
    lassign [dict get $summary $kind] count optimism optimism_end pessimism pessimism_end
    if {$difference > $optimism} {
      lassign [list $difference $endpoint] optimism optimism_end
    }
    if {$difference < $pessimism} {
      lassign [list $difference $endpoint] pessimism pessimism_end
    }
    dict set summary $kind [list [incr count] $optimism $optimism_end $pessimism $pessimism_end]
  }

  foreach kind {partition_to_top top_to_partition} {
    if {![dict exists $summary $kind]} {
      puts "FLAT ERROR no $kind endpoint was compared"
      set empty 1
      continue
    }
    lassign [dict get $summary $kind] count optimism optimism_end pessimism pessimism_end
    puts [format "FLAT %s %s edge %s %s compared %d, largest optimism %+.1f ps at %s, largest pessimism %+.1f ps at %s" \
      $mode $corner $kind $check $count $optimism $optimism_end $pessimism $pessimism_end]
  }
  if {$untimed || $empty} {
    puts "FLAT ERROR $untimed of [llength $records] endpoints not timed flat"
    puts "FLAT $mode $corner EDGES FAIL"
    exit 2
  }
  puts "FLAT $mode $corner EDGES [expr {$edges_failed ? {FAIL} : {PASS}}]"
  exit $edges_failed
}
exit $failed
