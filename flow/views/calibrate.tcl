set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set raw $::env(VIEW_RAW)
set output $::env(VIEW_DIR)
set work $::env(VIEW_WORK)/calibrate_${design}_$corner
file mkdir $work

# write_timing_model ignores set_timing_derate, writes one table an arc (the late one) and takes
# no slew at the clock port. Each port's arcs are therefore shifted until the model gives the
# port the slack of the derated flat run under the level's SDC, drivers included: the setup and
# late arrivals in ${design}_$corner.lib, read as the maximum library, and the hold and early
# arrivals in ${design}_${corner}_min.lib, read as the minimum one.

# SIDES
# Each side lists the port slacks at the SDC's output load and at 20 fF.
set source [open constraints/${design}_func.sdc]
if {![regexp {set_load\s+([\d.]+)\s+\[all_outputs\]} [read $source] -> sdc_load]} {
  puts "CALIBRATE FAIL no output load in constraints/${design}_func.sdc"
  exit 1
}
close $source
set heavy_load 20

proc side {side models} {
  global design corner work heavy_load
  set ::env(CHECK_SIDE) $side
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_DESIGN) $design
  set ::env(CHECK_VIEWS) $::env(VIEW_VIEWS)
  set ::env(CHECK_MODELS) $models
  set ::env(CHECK_WORK) $work
  set result {}
  foreach load [list sdc $heavy_load] {
    set ::env(CHECK_LOAD) $load
    set log $work/${side}_${corner}_$load.log
    if {[catch {exec [info nameofexecutable] -no_init -exit scripts/check_views.tcl > $log 2>@1}]} {
      puts "CALIBRATE FAIL the $side session of $design at $corner ($load) stopped, see $log"
      exit 1
    }
    set file [open $work/${side}_${corner}_$load.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      dict set result $load [lindex $line 0] [lrange $line 1 end]
    }
    close $file
  }
  return $result
}

# OUTPUT PIN CAPACITANCE
# The next level adds an output pin's own capacitance to the load, so the tables are indexed at
# the port's load plus that capacitance.
set pin_caps {}
set file [open $raw/${design}_$corner.lib]
set pin ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance]} {
    dict set pin_caps $pin $capacitance
    set pin ""
  }
}
close $file

# SHIFTS
# A shift is a + b * index in ps, keyed by library, pin and table. Constraints grow with an
# optimistic abstract slack, arrivals grow with it for setup and shrink with it for hold. An
# output's shift follows its load, from the differences at the two loads.
proc differences {flat abstract load port index} {
  set flat_slack [lindex [dict get $flat $load $port] $index]
  if {![dict exists $abstract $load $port]} {
    return ""
  }
  set abstract_slack [lindex [dict get $abstract $load $port] $index]
  if {abs($flat_slack) >= 1e20 || abs($abstract_slack) >= 1e20} {
    return ""
  }
  return [expr {$abstract_slack - $flat_slack}]
}

proc shifts {flat abstract} {
  global sdc_load heavy_load pin_caps
  set result {max {} min {}}
  dict for {port values} [dict get $flat sdc] {
    set direction [lindex $values 0]
    foreach index {1 2 3 4} library {max max min min} edge {rise fall rise fall} {
      set light [differences $flat $abstract sdc $port $index]
      if {$light eq "" && $direction eq "input"} {
        # write_timing_model can leave out one edge of a constraint (the asserting edge of a
        # reset). The missing table is made from the other edge's, at the flat slack.
        set other [expr {$index % 2 ? $index + 1 : $index - 1}]
        set flat_slack [lindex [dict get $flat sdc $port] $index]
        set abstract_other [lindex [dict get $abstract sdc $port] $other]
        set abstract_slack [lindex [dict get $abstract sdc $port] $index]
        if {abs($flat_slack) < 1e20 && abs($abstract_slack) >= 1e20 && abs($abstract_other) < 1e20} {
          dict set result $library $port ${edge}_constraint [list [expr {$abstract_other - $flat_slack}] 0.0 copy]
        }
        continue
      }
      if {$light eq ""} {
        continue
      }
      if {$direction eq "input"} {
        dict set result $library $port ${edge}_constraint [list $light 0.0]
        continue
      }
      set heavy [differences $flat $abstract $heavy_load $port $index]
      if {$heavy eq ""} {
        set heavy $light
      }
      set sign [expr {$library eq "max" ? 1.0 : -1.0}]
      set slope [expr {$sign * ($heavy - $light) / ($heavy_load - $sdc_load)}]
      set index_at_sdc [expr {$sdc_load + [dict get $pin_caps $port]}]
      dict set result $library $port cell_$edge [list [expr {$sign * $light - $slope * $index_at_sdc}] $slope]
    }
  }
  return $result
}

proc merge {first second} {
  dict for {library ports} $second {
    dict for {port tables} $ports {
      dict for {table shift} $tables {
        if {[dict exists $first $library $port $table]} {
          lassign [dict get $first $library $port $table] offset slope copy
          lassign $shift more steeper
          set shift [list [expr {$offset + $more}] [expr {$slope + $steeper}] {*}$copy]
        }
        dict set first $library $port $table $shift
      }
    }
  }
  return $first
}

# LIBERTY
# A constraint table that the shifts make from the other edge's is copied from it first.
proc complete {lines library shifts} {
  set wanted [expr {$library eq "max" ? "setup_rising" : "hold_rising"}]
  set result {}
  set pin ""
  set group {}
  set indent ""
  foreach line $lines {
    if {$indent eq ""} {
      if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
        set group [list $line]
        continue
      }
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      lappend result $line
      continue
    }
    lappend group $line
    if {$line ne "$indent\}"} {
      continue
    }
    set text [join $group "\n"]
    if {[string match "*timing_type : $wanted;*" $text]} {
      foreach {present missing} {rise_constraint fall_constraint fall_constraint rise_constraint} {
        if {[string match "*$missing*" $text] || ![string match "*$present*" $text]} {
          continue
        }
        if {![dict exists $shifts $pin $missing] || [lindex [dict get $shifts $pin $missing] 2] ne "copy"} {
          continue
        }
        set start [lsearch -glob $group "*$present*"]
        set end [lsearch -start $start -glob $group "*\}"]
        set copy [string map [list $present $missing] [lrange $group $start $end]]
        set group [linsert $group [expr {$end + 1}] {*}$copy]
      }
    }
    lappend result {*}$group
    set indent ""
  }
  return $result
}

# Input pins take the shift on their setup or hold arcs, output pins on the delay tables of every
# arc that ends there. Transition tables and the clock pin stay as written.
proc apply {source target library shifts} {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set lines [complete $lines $library $shifts]
  set pin ""
  set type ""
  set table ""
  set indices {}
  set values 0
  set count 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*library \((\w+)\)} $line -> name] && $library eq "min"} {
      set line [string map [list "($name)" "(${name}_min)"] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([\w ]*\) \{} $line -> table]} {
      set indices {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
      set indices [split [string map {" " ""} $list] ","]
    } elseif {[regexp {^\s*values\(} $line]} {
      set values 1
    }
    if {$values} {
      set applies [expr {($library eq "max" && $type in {setup_rising combinational rising_edge})
        || ($library eq "min" && $type in {hold_rising combinational rising_edge})}]
      if {$applies && [dict exists $shifts $pin $table]} {
        lassign [dict get $shifts $pin $table] offset slope
        set parts [split $line "\""]
        for {set part 1} {$part < [llength $parts]} {incr part 2} {
          set numbers {}
          set position 0
          foreach number [split [lindex $parts $part] ","] {
            set load [expr {[llength $indices] ? [lindex $indices $position] : 0.0}]
            lappend numbers [format %.5f [expr {[string trim $number] + $offset + $slope * $load}]]
            incr position
          }
          lset parts $part [join $numbers ","]
        }
        set line [join $parts "\""]
        incr count
      }
      if {[string match {*);*} $line]} {
        set values 0
      }
    }
    lappend result $line
  }
  set file [open $target w]
  puts -nonewline $file [join $result "\n"]
  close $file
  return $count
}

# ROUNDS
# The next level derates the model's delay arcs, so a second round takes up what the first left.
set flat [side flat $raw]
set abstract [side abstract $raw]
set total [shifts $flat $abstract]
set model $raw/${design}_$corner.lib
foreach round {1 2} {
  foreach library {max min} suffix {"" _min} {
    set count [apply $model $output/${design}_$corner$suffix.lib $library [dict get $total $library]]
    puts "round $round $library: $count tables shifted"
  }
  set abstract [side abstract $output]
  if {$round == 1} {
    set total [merge $total [shifts $flat $abstract]]
  }
}

# REPORT
set largest 0.0
set worst ""
dict for {library ports} $total {
  dict for {port tables} $ports {
    dict for {table shift} $tables {
      set at_sdc [expr {[lindex $shift 0] + [lindex $shift 1] * $sdc_load}]
      if {abs($at_sdc) > abs($largest)} {
        set largest $at_sdc
        set worst "$port $table ($library)"
      }
    }
  }
}
set residual 0.0
foreach load [list sdc $heavy_load] {
  dict for {port values} [dict get $flat $load] {
    foreach index {1 2 3 4} {
      set difference [differences $flat $abstract $load $port $index]
      if {$difference ne "" && abs($difference) > abs($residual)} {
        set residual $difference
      }
    }
  }
}
puts [format "CALIBRATE %s %s largest shift %.1f ps at %s, largest residual %.1f ps" \
  $design $corner $largest $worst $residual]
