# Usage: sta -no_init -exit scripts/port_clock.tcl, from the project root. PORT_CLOCK_BUILD names
# the build folder that holds signoff/cpe-full and signoff/cpe_bank-full (build), PORT_CLOCK_TOP
# the top's sign-off folder where it is another (signoff/cpe_eco-full for the ECO), and
# PORT_CLOCK_WORK the folder for the corner sessions' logs (build/ownchecks/port_clock).
set root [pwd]
set build [expr {[info exists ::env(PORT_CLOCK_BUILD)] ? $::env(PORT_CLOCK_BUILD) : "build"}]
set work [expr {[info exists ::env(PORT_CLOCK_WORK)] ? $::env(PORT_CLOCK_WORK) : "build/ownchecks/port_clock"}]
set top_out $build/signoff/[expr {[info exists ::env(PORT_CLOCK_TOP)] ? $::env(PORT_CLOCK_TOP) : "cpe-full"}]
set bank_out $build/signoff/cpe_bank-full
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corners {SS FF}

proc need {path} {
  if {![file exists $path]} {
    puts "PORT_CLOCK FAIL missing $path"
    exit 2
  }
  return $path
}

# CORNER SESSION
# A session with both corners read the SPEF but gave clock arrivals far below the sign-off
# command's, as without parasitics, so each corner runs in a session of its own.
if {[info exists ::env(PORT_CLOCK_CORNER)]} {
  set corner $::env(PORT_CLOCK_CORNER)
  set failures {}

  foreach group {AO OA INVBUF SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
      read_liberty [need [lindex [glob -nocomplain $pattern] 0]]
    }
  }
  read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]

  read_verilog [need $bank_out/layout/final.v]
  read_verilog [need $top_out/layout/final.v]
  link_design cpe
  read_spef [need $top_out/parasitics/$corner.spef]
  foreach bank {0 1 2 3 4 5 6 7} {
    read_spef -path u_bank$bank [need $bank_out/parasitics/$corner.spef]
  }

  set ::clock_tree_built 1
  read_sdc [need $root/constraints/cpe_func.sdc]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # INTERFACES
  # The scan ports are held at 0 in functional mode, so their chains are traced through constants.
  set interfaces {
    rx        {rx_*}
    db        {db_*}
    qh        {qh_*}
    cq        {cq_*}
    cr        {cr_*}
    reg       {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    rst_n     {rst_n}
    reg_rst_n {reg_rst_n}
    scan      {scan_in[*] scan_out[*]}
  }
  set claimed {clk reg_clk scan_en test_mode}
  dict for {interface patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      lappend failures "no port matches $interface ($patterns)"
    }
    dict set interface_ports $interface $ports
    foreach port $ports {
      lappend claimed [get_full_name $port]
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $claimed} {
      lappend failures "[get_full_name $port] belongs to no interface"
    }
  }

  # PORT REGISTERS
  # An input ends at the data or asynchronous pins of its first flops, and an output starts at
  # the clock pins of its last ones. A port tied off or left unread reaches no flop.
  proc clock_pin {pin} {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_register_clock]} {
        return $other
      }
    }
    return ""
  }

  set registers {}
  dict for {interface ports} $interface_ports {
    set trace [expr {$interface eq "scan" ? "all" : "enabled"}]
    set found {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -flat -endpoints_only -trace_arcs $trace]
      } else {
        set ends [get_fanin -to $port -flat -startpoints_only -trace_arcs $trace]
      }
      foreach end $ends {
        if {[$end is_top_level_port]} {
          continue
        }
        set clock [clock_pin $end]
        if {$clock ne ""} {
          dict set found [get_full_name $clock] $clock
        }
      }
    }
    if {![dict size $found]} {
      lappend failures "no register found for $interface"
    }
    dict set registers $interface $found
  }

  # INSERTION DELAY
  # A clock pin takes the rising clock midway between its early and late arrival, as the port
  # budgets count it, so the 5% derates cancel.
  proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          dict lappend times $clock [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    set result {}
    dict for {clock values} $times {
      dict set result $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $result
  }

  set table [open $work/$corner.txt w]
  set together {}
  dict for {interface found} $registers {
    set times {}
    set unclocked 0
    dict for {name pin} $found {
      set clocks [arrival $pin]
      if {![dict size $clocks]} {
        incr unclocked
      }
      dict for {clock time} $clocks {
        dict lappend times $clock $time
        if {$interface in {rx db qh cq cr reg}} {
          dict set together $clock $name $time
        }
      }
    }
    dict for {clock values} $times {
      puts $table [list $interface $clock $values]
    }
    if {[dict size $found] && ![dict size $times]} {
      lappend failures "no clock reaches the [dict size $found] registers of $interface"
    } elseif {$unclocked} {
      lappend failures "$unclocked of [dict size $found] registers of $interface get no clock"
    }
  }
  dict for {clock times} $together {
    puts $table [list "all links" $clock [dict values $times]]
  }

  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict for {clock time} [arrival $pin] {
      dict lappend sinks $clock $time
    }
  }
  dict for {clock values} $sinks {
    puts $table [list "every sink" $clock $values]
  }

  # REFERENCE REGISTERS
  # The clock pin that the top's sign-off took for the mean arrival of each clock, where the
  # engine's port budgets count from (scripts/top_reference.tcl).
  source $root/scripts/top_reference.tcl
  foreach pair [top_reference_sdc PORT_CLOCK $top_out func $corner $root/constraints/cpe_func.sdc $work/reference_$corner.sdc] {
    lassign $pair clock name
    set times [arrival [get_pins $name]]
    if {![dict exists $times $clock]} {
      lappend failures "$clock does not reach its reference pin $name"
      continue
    }
    puts $table [list reference $clock [list $name [dict get $times $clock]]]
  }

  foreach failure $failures {
    puts $table [list failure $failure]
  }
  close $table
  exit 0
}

# SESSIONS
foreach corner $corners {
  need $top_out/parasitics/$corner.spef
  need $bank_out/parasitics/$corner.spef
}
need $top_out/layout/final.v
need $bank_out/layout/final.v
file mkdir $work
foreach corner $corners {
  set ::env(PORT_CLOCK_CORNER) $corner
  set log $work/$corner.log
  file delete $work/$corner.txt
  if {[catch {exec [info nameofexecutable] -no_init -exit [info script] > $log 2>@1}] || ![file exists $work/$corner.txt]} {
    puts "PORT_CLOCK FAIL the session at $corner stopped, see $log"
    exit 2
  }
}
unset ::env(PORT_CLOCK_CORNER)

# TABLE
set rows {}
set references {}
set failures {}
foreach corner $corners {
  set file [open $work/$corner.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq "failure"} {
      lappend failures "$corner: [lindex $line 1]"
    } elseif {[lindex $line 0] eq "reference"} {
      dict set references [lindex $line 1] $corner [lindex $line 2]
    } else {
      lassign $line label clock values
      dict set rows [list $label $clock] $corner $values
    }
  }
  close $file
}

puts "Clock insertion delay (ps) at the port registers, rising edge, midway between early and late"
set header [format "%-11s %-8s %9s" Interface Clock Registers]
foreach corner $corners {
  append header [format "  %7s %7s %7s %6s" "$corner min" max mean skew]
}
puts $header
dict for {key by_corner} $rows {
  lassign $key label clock
  set line [format "%-11s %-8s %9d" $label $clock [llength [lindex [dict values $by_corner] 0]]]
  foreach corner $corners {
    if {![dict exists $by_corner $corner]} {
      append line [format "  %7s %7s %7s %6s" - - - -]
      continue
    }
    set values [dict get $by_corner $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format "  %7.1f %7.1f %7.1f %6.1f" $low $high $mean [expr {$high - $low}]]
  }
  puts $line
}

foreach clock {clk reg_clk} {
  foreach corner $corners {
    if {![dict exists $references $clock $corner]} {
      lappend failures "$corner: no reference register for $clock"
      continue
    }
    lassign [dict get $references $clock $corner] name time
    puts [format "Reference of %s at %s: %s, %.1f ps" $clock $corner $name $time]
  }
}

foreach failure $failures {
  puts "PORT_CLOCK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PORT_CLOCK PASS from $top_out and $bank_out"
