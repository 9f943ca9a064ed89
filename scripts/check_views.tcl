# Usage: sta -no_init -exit scripts/check_views.tcl, from the project root, with CHECK_DESIGN
# (cpe_bank or cpe). CHECK_VIEWS names the views folder (build/views), CHECK_MODELS the folder of
# the Liberty abstracts under test (the design's own views folder), CHECK_CORNERS the corners
# (slow fast) and CHECK_JOBS the sessions that run at once (4).
set root [pwd]
set design $::env(CHECK_DESIGN)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/views"}]
set models [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : "$views/$design"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/ownchecks/views/$design"}]
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 4}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Both sides come from one netlist, one SPEF and one SDC, so a difference is the model's own. Both
# levels repair hold to a 10 ps margin, and half of it is allowed here.
set tolerance 5.0

proc need {path} {
  if {![file exists $path]} {
    puts "VIEWS FAIL missing $path"
    exit 2
  }
  return $path
}

# SIDE SESSION
# Each side reads the level's functional SDC and lists the setup and hold slack and the slew at
# every port, once for each drive condition in CHECK_CONDITIONS. A condition names the slew of
# every data input in ps and the buffer that drives the clock ports, or "driver" for the SDC's
# driving cells on both.
if {[info exists ::env(CHECK_SIDE)]} {
  set side $::env(CHECK_SIDE)
  set corner $::env(CHECK_CORNER)
  set load $::env(CHECK_LOAD)
  set conditions $::env(CHECK_CONDITIONS)
  set session ${side}_${corner}_${load}_[lindex $conditions 0 0]

  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  if {$side eq "flat"} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
      foreach vt {LVT RVT SLVT} {
        read_liberty [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*] 0]]
      }
    }
    read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]
    if {$design eq "cpe"} {
      read_verilog [need $views/cpe_bank/cpe_bank.v]
    }
    read_verilog [need $views/$design/$design.v]
    link_design $design
    read_spef [need $views/$design/${design}_$corner.spef]
    if {$design eq "cpe"} {
      foreach bank {0 1 2 3 4 5 6 7} {
        read_spef -path u_bank$bank [need $views/cpe_bank/cpe_bank_$corner.spef]
      }
    }
  } else {
    # The SDC's drivers come from the buffer libraries.
    foreach vt {LVT RVT} {
      read_liberty [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_*.lib*] 0]]
    }
    set minimum $models/${design}_${corner}_min.lib
    if {[file exists $minimum]} {
      read_liberty -max [need $models/${design}_$corner.lib]
      read_liberty -min $minimum
    } else {
      read_liberty [need $models/${design}_$corner.lib]
    }

    # The wrapper gives the abstract the level's ports, buses with their ranges.
    set ranges {}
    set directions {}
    foreach pin [get_lib_pins */$design/*] {
      set name [get_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ranges $bus $bit
        dict set directions $bus [get_property $pin direction]
      } elseif {![dict exists $directions $name]} {
        dict set directions $name [get_property $pin direction]
      }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      set range ""
      if {[dict exists $ranges $name]} {
        set bits [lsort -integer [dict get $ranges $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
      }
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set wrapper $work/${session}_wrapper.v
    set file [open $wrapper w]
    puts $file "module view_wrapper ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $design u_view (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_wrapper
  }

  # CONSTRAINTS
  # The abstract holds no register to take a mean clock arrival from, so on both sides the budgets
  # count from the clock port. The derates stay in, since the next level applies them to the
  # model's delay arcs in the same way.
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  set driven [expr {[lindex $conditions 0 1] eq "driver"}]
  if {$driven && [llength $conditions] != 1} {
    puts "VIEWS FAIL a session with the SDC's driver takes no other condition"
    exit 2
  }
  set source [open [need $root/constraints/${design}_func.sdc]]
  set filtered $work/$session.sdc
  set constraints [open $filtered w]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {[string match "source *" $line] || (!$driven && [string match "set_driving_cell *" $line])} {
      continue
    }
    puts $constraints $line
  }
  close $source
  close $constraints
  read_sdc $filtered
  set_propagated_clock [all_clocks]

  # A load set after the first timing update is lost on nets with parasitics, so each load has a
  # session of its own and is set here, where sdc keeps the SDC's own.
  if {$load ne "sdc"} {
    set_load $load [all_outputs]
  }

  # PORT SLACKS AND SLEWS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
  set data_ports [all_inputs -no_clocks]

  # A new clock driver retimes the whole level, and a new data slew only the input cones, so
  # each is set only when it changes.
  set driven_now {"" ""}
  proc drive {condition} {
    global clock_ports data_ports driven_now
    lassign $condition name data clock
    if {$data eq "driver"} {
      return
    }
    if {$data ne [lindex $driven_now 0]} {
      set_input_transition $data $data_ports
    }
    if {$clock ne [lindex $driven_now 1]} {
      set_driving_cell -lib_cell $clock -pin Y $clock_ports
    }
    set driven_now [list $data $clock]
  }

  proc port_row {port} {
    set name [get_full_name $port]
    # OpenSTA gives an unconnected input a slack, which no model can have.
    if {[get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      return "$name input INF INF INF INF 0 0 0 0"
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [get_property $port $property]
    }

    # A port held by case analysis reads 0 in all four, and is untimed.
    set zeros 0
    foreach value $values {
      if {[string is double -strict $value] && $value == 0.0} {
        incr zeros
      }
    }
    if {$zeros == 4} {
      set values {INF INF INF INF}
    }
    return "$name [get_property $port direction] $values $slews"
  }

  foreach condition $conditions {
    drive $condition
    set tables([lindex $condition 0]) [open $work/${side}_${corner}_${load}_[lindex $condition 0].txt w]
    foreach port [all_outputs] {
      puts $tables([lindex $condition 0]) [port_row $port]
    }
    foreach port $clock_ports {
      set slews {}
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend slews [get_property $port $property]
      }
      puts $tables([lindex $condition 0]) "[get_full_name $port] clock INF INF INF INF $slews"
    }
  }

  # An input that both feeds an output and is captured inside (ret_w_tag[7]) would read the
  # slack of its feedthrough, which hides the setup and hold arcs of the capture. Inputs are
  # therefore read with the paths to outputs cut, after the outputs have been read.
  set_false_path -from $data_ports -to [all_outputs]
  foreach condition $conditions {
    drive $condition
    foreach port $data_ports {
      puts $tables([lindex $condition 0]) [port_row $port]
    }
    close $tables([lindex $condition 0])
  }
  exit 0
}

# SESSIONS
# Sessions run in the background, up to CHECK_JOBS at a time, each with its own log.
proc run_sessions {script sessions} {
  global jobs
  set running {}
  set failed {}
  while {[llength $sessions] || [llength $running]} {
    while {[llength $sessions] && [llength $running] < $jobs} {
      set sessions [lassign $sessions session]
      dict for {name value} [dict get $session env] {
        set ::env($name) $value
      }
      set log [dict get $session log]
      set channel [open "|[list [info nameofexecutable] -no_init -exit $script] >& $log" w]
      lappend running [list $channel $log [clock seconds]]
    }
    set running [lassign $running oldest]
    lassign $oldest channel log start
    if {[catch {close $channel}]} {
      lappend failed $log
    }
  }
  return $failed
}

file mkdir $work
need $views/$design
# The views are fitted at the SDC's output load and at 20 fF, so the check adds loads between
# and below those to test the model's own load tables. Each load is timed with the SDC's driver
# on every input, and with every data input at 100 ps and the clock driven by BUFx10_R, which
# lie beyond the largest slew that a partition input sees in the engine (93 ps) and at the slew
# of the top's clock tap at a partition's clock pin (25 ps at SS). Both lie between the points
# of the views' axes.
set loads {sdc 2 10}
set drives {sdc {{sdc driver driver}} high {{high 100 BUFx10_ASAP7_75t_R}}}
set sessions {}
foreach corner $corners {
  foreach load $loads {
    dict for {drive conditions} $drives {
      foreach side {flat abstract} {
        lappend sessions [dict create log $work/${side}_${corner}_${load}_$drive.log env [dict create \
          CHECK_SIDE $side CHECK_CORNER $corner CHECK_LOAD $load CHECK_CONDITIONS $conditions]]
      }
    }
  }
}
set start [clock seconds]
set stopped [run_sessions [info script] $sessions]
foreach log $stopped {
  puts "VIEWS FAIL a session stopped, see $log"
}
if {[llength $stopped]} {
  exit 2
}
puts "[llength $sessions] sessions in [expr {[clock seconds] - $start}] s"

set failures 0
foreach corner $corners {
  foreach load $loads {
    foreach drive [dict keys $drives] {
      set condition [expr {$load eq "sdc" ? "SDC load" : "$load fF"}]
      append condition [expr {$drive eq "sdc" ? ", SDC driver" : ", inputs at 100 ps, clock by BUFx10_R"}]

      # COMPARISON
      # Both sides share the constraints, so a slack difference at an input is the difference in
      # required time there, and at an output the difference in arrival.
      foreach side {flat abstract} {
        set slacks($side) {}
        set file [open [need $work/${side}_${corner}_${load}_$drive.txt]]
        foreach line [split [string trim [read $file]] "\n"] {
          dict set slacks($side) [lindex $line 0] [lrange $line 1 end]
        }
        close $file
      }
      set groups {}
      set misses {}
      set slew_difference {0.0 -}
      set largest {0.0 -}
      foreach port [lsort -dictionary -unique [concat [dict keys $slacks(flat)] [dict keys $slacks(abstract)]]] {
        set group [regsub {\[\d+\]$} $port {}]

        # A port on one side only is a miss if that side times it. Supply ports have no timing.
        set sides {}
        foreach side {flat abstract} {
          if {[dict exists $slacks($side) $port]} {
            lappend sides $side
          }
        }
        if {[llength $sides] == 1} {
          foreach value [lrange [dict get $slacks($sides) $port] 1 4] {
            if {abs($value) < 1e20} {
              lappend misses "$port is timed on the $sides side only"
              dict set groups $group miss 1
              break
            }
          }
          continue
        }

        dict set groups $group ports $port 1
        dict set groups $group direction [lindex [dict get $slacks(flat) $port] 0]
        if {[lindex [dict get $slacks(flat) $port] 0] eq "output"} {
          foreach index {5 6 7 8} {
            set difference [expr {[lindex [dict get $slacks(abstract) $port] $index] - [lindex [dict get $slacks(flat) $port] $index]}]
            if {abs($difference) > abs([lindex $slew_difference 0])} {
              set slew_difference [list $difference $port]
            }
          }
        }
        foreach index {1 2 3 4} check {setup setup hold hold} edge {rise fall rise fall} {
          set flat [lindex [dict get $slacks(flat) $port] $index]
          set abstract [lindex [dict get $slacks(abstract) $port] $index]
          set flat_timed [expr {abs($flat) < 1e20}]
          set abstract_timed [expr {abs($abstract) < 1e20}]
          if {!$flat_timed && !$abstract_timed} {
            continue
          }
          if {$flat_timed != $abstract_timed} {
            lappend misses "$port $check $edge is timed on one side only (flat $flat, abstract $abstract)"
            dict set groups $group miss 1
            continue
          }
          foreach {key value} [list ${check}_flat $flat ${check}_abstract $abstract] {
            if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
              dict set groups $group $key $value
            }
          }
          set difference [expr {$abstract - $flat}]
          if {abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference "$port $check $edge"]
          }
          if {![dict exists $groups $group ${check}_difference] || abs($difference) > abs([dict get $groups $group ${check}_difference])} {
            dict set groups $group ${check}_difference $difference
          }
          if {abs($difference) > $tolerance} {
            lappend misses [format "%s %s %s slack %.1f ps flat, %.1f ps abstract" $port $check $edge $flat $abstract]
            dict set groups $group miss 1
          }
        }
      }

      # REPORT
      puts "\n$design at $corner ($condition), worst slack in ps over each port group and its largest difference"
      puts "Figures on paths through fakeregfile_128x64 rest on its typical-only model and are estimates."
      puts [format "%-22s %-6s %5s %9s %9s %7s %9s %9s %7s" group dir ports setup abstract diff hold abstract diff]
      dict for {group data} $groups {
        set row [list $group [expr {[dict exists $data direction] ? [dict get $data direction] : "-"}] \
          [expr {[dict exists $data ports] ? [dict size [dict get $data ports]] : 0}]]
        foreach check {setup hold} {
          foreach key {flat abstract difference} {
            lappend row [expr {[dict exists $data ${check}_$key] ? [format %.1f [dict get $data ${check}_$key]] : "-"}]
          }
        }
        puts [format "%-22s %-6s %5s %9s %9s %7s %9s %9s %7s%s" {*}$row [expr {[dict exists $data miss] ? "  MISS" : ""}]]
      }
      foreach miss $misses {
        puts "MISS $corner $miss ($condition)"
      }
      puts [format "Largest output slew difference %.1f ps (%s)" {*}$slew_difference]
      puts [format "VIEWS %s %s (%s) %d ports, %d beyond %.0f ps, largest difference %+.1f ps (%s)" $design $corner \
        $condition [dict size $slacks(flat)] [llength $misses] $tolerance {*}$largest]
      incr failures [llength $misses]
    }
  }
}

puts "VIEWS $design [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
