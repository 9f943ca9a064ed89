# Usage: sta -no_init -exit scripts/check_views.tcl, from the project root, with CHECK_DESIGN
# (cpe_bank or cpe). CHECK_VIEWS names the views folder (build/views), CHECK_MODELS the folder of
# the Liberty abstracts under test (the design's own views folder) and CHECK_CORNERS the corners
# (slow fast).
set root [pwd]
set design $::env(CHECK_DESIGN)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/views"}]
set models [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : "$views/$design"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/ownchecks/views/$design"}]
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
# Each side reads the level's functional SDC and lists the setup and hold slack at every port.
if {[info exists ::env(CHECK_SIDE)]} {
  set side $::env(CHECK_SIDE)
  set corner $::env(CHECK_CORNER)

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
    # The SDC's drivers come from the buffer library.
    read_liberty [need [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_code}_nldm_*.lib*] 0]]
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
    set wrapper $work/wrapper_$corner.v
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
  set load $::env(CHECK_LOAD)
  set source [open [need $root/constraints/${design}_func.sdc]]
  set filtered $work/${side}_${corner}_$load.sdc
  set constraints [open $filtered w]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {[string match "source *" $line]} {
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

  # PORT SLACKS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table [open $work/${side}_${corner}_$load.txt w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    # OpenSTA gives an unconnected input a slack, which no model can have.
    if {[get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      puts $table "$name [get_property $port direction] INF INF INF INF"
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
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
    puts $table "$name [get_property $port direction] $values"
  }
  close $table
  exit 0
}

# SESSIONS
file mkdir $work
need $views/$design
# The views are calibrated at the SDC's output load and at 20 fF, so the check adds loads between
# and below those to test the model's own load tables.
set loads {sdc 2 10}
set failures 0
foreach corner $corners {
  foreach load $loads {
    foreach side {flat abstract} {
      set ::env(CHECK_SIDE) $side
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_LOAD) $load
      set log $work/${side}_${corner}_$load.log
      set start [clock seconds]
      if {[catch {exec [info nameofexecutable] -no_init -exit [info script] > $log 2>@1}]} {
        puts "VIEWS FAIL the $side session at $corner ($load) stopped, see $log"
        exit 2
      }
      puts "$side session at $corner ($load): [expr {[clock seconds] - $start}] s"
    }
  }
  unset ::env(CHECK_SIDE) ::env(CHECK_CORNER) ::env(CHECK_LOAD)
}

foreach corner $corners {
  foreach load $loads {
    set condition [expr {$load eq "sdc" ? "SDC load" : "$load fF"}]

    # COMPARISON
    # Both sides share the constraints, so a slack difference at an input is the difference in
    # required time there, and at an output the difference in arrival.
    foreach side {flat abstract} {
      set slacks($side) {}
      set file [open $work/${side}_${corner}_$load.txt]
      foreach line [split [string trim [read $file]] "\n"] {
        dict set slacks($side) [lindex $line 0] [lrange $line 1 end]
      }
      close $file
    }
    set groups {}
    set misses {}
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
        foreach value [lrange [dict get $slacks($sides) $port] 1 end] {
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
    puts [format "VIEWS %s %s (%s) %d ports, %d beyond %.0f ps" $design $corner $condition [dict size $slacks(flat)] \
      [llength $misses] $tolerance]
    incr failures [llength $misses]
  }
}

puts "VIEWS $design [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
