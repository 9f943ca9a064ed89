set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_code [dict get {slow SS fast FF} $corner]
set top_out [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/signoff/cpe-full"}]
set flat_out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 2
  }
  return $path
}

# LIBRARIES
# The libraries are read in the order of the top's sign-off. The sequential ones are copies
# without the clock gates' condition, which would leave the gated registers unclocked in shift
# mode.
source scripts/clock_gate_library.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*] 0]]
    if {$group eq "SEQ"} {
      set library [clock_gate_library FLAT $library $flat_out/libraries]
    }
    read_liberty $library
  }
}
read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]
read_liberty [need build/cpe/abstract/cpe_bank_$corner.lib]

# DATABASE
read_db [need $top_out/layout/final.odb]

# CONSTRAINTS
source scripts/top_reference.tcl
set ::clock_tree_built 1
set views_sdc $flat_out/cpe_${mode}_views.sdc
top_reference_sdc FLAT $top_out $mode $corner_code constraints/cpe_$mode.sdc $views_sdc
read_sdc $views_sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# The extraction divides the hierarchy with "|", because the top's own instance names hold "/".
set spef [need $top_out/parasitics/$corner_code.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# WORST ENDPOINTS OF THE TOP
# An endpoint can stand in more than one path group, so the worst line of each is kept.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set roles [list $check "output $check"]
set report [expr {[info exists ::env(FLAT_TOP_REPORT)] ? $::env(FLAT_TOP_REPORT) : "$top_out/timing/$mode/$corner_code/sta.tsv"}]
set file [open [need $report]]
set worst [dict create]
set complete 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "end"} {
    set complete 1
  }
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay || [lindex $fields 2] ni $roles} {
    continue
  }
  lassign [lrange $fields 4 6] slack endpoint startpoint
  set slack [expr {$slack * 1e3}]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack $startpoint]
  }
}
close $file
if {!$complete} {
  puts "FLAT ERROR $report ends before its end line"
  exit 2
}

set candidates [dict create partition_to_top {} top_to_partition {}]
dict for {endpoint figures} $worst {
  lassign $figures slack startpoint
  set start_inside [regexp {^u_bank[0-7]/} $startpoint]
  set end_inside [regexp {^u_bank[0-7]/} $endpoint]
  if {$start_inside && !$end_inside} {
    dict lappend candidates partition_to_top [list $slack $endpoint $startpoint]
  } elseif {$end_inside && !$start_inside} {
    dict lappend candidates top_to_partition [list $slack $endpoint $startpoint]
  }
}

# PATHS ON THE VIEWS
# Each endpoint is timed from the start that the top's report names, and must come out at the
# report's slack, so that the partition pins read here are those of the path that it judged.
set paths_file [open $flat_out/edge_paths.txt w]
set drifted 0
set wanted 40
foreach kind {partition_to_top top_to_partition} {
  set chosen [lrange [lsort -real -index 0 [dict get $candidates $kind]] 0 [expr {$wanted - 1}]]
  if {![llength $chosen]} {
    puts "FLAT ERROR $report holds no $kind $check endpoint"
    exit 2
  }
  set largest 0.0
  foreach entry $chosen {
    lassign $entry top_slack endpoint startpoint
    set end_object [get_pins -quiet $endpoint]
    if {![llength $end_object]} {
      set end_object [get_ports -quiet $endpoint]
    }
    set start_pin [get_pins -quiet $startpoint]
    if {[llength $start_pin]} {
      set start_cell [get_cells -of_objects $start_pin]
      set arguments [list -from $start_cell]
      if {[get_property $start_cell ref_name] eq "cpe_bank"} {
        set start [list partition [get_full_name $start_cell]]
        lappend arguments -through $start_pin
      } else {
        set start [list cell [get_full_name $start_cell]]
      }
    } else {
      set start_port [get_ports -quiet $startpoint]
      set arguments [list -from $start_port]
      set start [list port $startpoint]
    }
    if {![llength $end_object] || ![llength [lindex $arguments 1]]} {
      puts "FLAT ERROR $kind endpoint $endpoint or its start $startpoint is not found on the views"
      exit 2
    }

    set path ""
    foreach candidate [find_timing_paths {*}$arguments -to $end_object -path_delay $delay -sort_by_slack] {
      if {[$candidate check_role] in $roles} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      puts "FLAT ERROR no $check path on the views from $startpoint to $endpoint"
      exit 2
    }
    set views_slack [get_property $path slack]
    if {abs($views_slack - $top_slack) > 0.5} {
      puts [format "FLAT ERROR views slack %.2f ps at %s, the top's report %.2f ps" $views_slack $endpoint $top_slack]
      set drifted 1
    }
    set largest [expr {max($largest, abs($views_slack - $top_slack))}]

    set crossed {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^u_bank[0-7]/} $name] && [lindex $crossed end] ne $name} {
        lappend crossed $name
      }
    }
    puts $paths_file [list $kind $check $endpoint $top_slack $views_slack {*}$start $crossed]
  }
  puts [format "FLAT %s %s views %s %s %d endpoints, largest difference from the top's report %.2f ps" \
    $mode $corner $kind $check [llength $chosen] $largest]
  if {[llength $chosen] < $wanted} {
    puts "FLAT $mode $corner views $kind $check the top's report holds only [llength $chosen] endpoints of this kind"
  }
}
close $paths_file
exit [expr {$drifted ? 2 : 0}]
