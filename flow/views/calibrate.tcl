set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set raw $::env(VIEW_RAW)
set output $::env(VIEW_DIR)
set work $::env(VIEW_WORK)/calibrate_${design}_$corner
file mkdir $work

# write_timing_model ignores set_timing_derate, writes one table an arc (the late one), indexes
# every arc by load alone, leaves the constraints scalar and writes the output slew of the last
# cell rather than the slew at the port. Each arc is therefore rebuilt as a table over input slew
# and load, and each constraint over data and clock slew, from derated flat timing of the level
# under its own SDC. The setup and late arrivals go to ${design}_$corner.lib, read as the maximum
# library, and the hold and early arrivals to ${design}_${corner}_min.lib, read as the minimum
# one. Both libraries take both kinds of constraint.

# AXES
# Every data input is driven at one slew of the data axis, and the clock ports by one buffer of
# the clock axis. The data axis spans the SDC driver's slew (10 to 25 ps) and the 63 to 93 ps that
# a bank's input gets from its neighbour's output wire. The clock is driven by buffers rather
# than by ramps, because the partition's clock net is resistive and a ramp at the pin misses the
# shielding that a real driver sees (up to 4.7 ps of port slack at SS with the SDC's driver). The
# buffers run from the top's tap (BUFx16f_L) past the SDC's driver (BUFx4_R), and each clock
# pin's axis is the slew that they give at its capacitance. A constraint is taken as the sum of
# its change over each axis, since the data path and the clock path of an input meet only at the
# capturing register.
set data_slews {10 40 80 140}
set clock_drivers {BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set data_reference 10
set clock_reference BUFx4_ASAP7_75t_R
set heavy_load 20

proc condition {data clock} {
  return d${data}_[regsub {_ASAP7_75t} $clock {}]
}

set conditions {}
foreach slew $data_slews {
  lappend conditions [list [condition $slew $clock_reference] $slew $clock_reference]
}
foreach driver $clock_drivers {
  if {$driver ne $clock_reference} {
    lappend conditions [list [condition $data_reference $driver] $data_reference $driver]
  }
}
set reference [condition $data_reference $clock_reference]

set source [open constraints/${design}_func.sdc]
if {![regexp {set_load\s+([\d.]+)\s+\[all_outputs\]} [read $source] -> sdc_load]} {
  puts "CALIBRATE FAIL no output load in constraints/${design}_func.sdc"
  exit 1
}
close $source

# SESSIONS
# Each side is timed by scripts/check_views.tcl, one session a load, both loads at once.
proc side {side models} {
  global design corner work conditions sdc_load heavy_load
  set channels {}
  foreach load [list sdc $heavy_load] {
    foreach {name value} [list SIDE $side CORNER $corner DESIGN $design VIEWS $::env(VIEW_VIEWS) \
                            MODELS $models WORK $work LOAD $load CONDITIONS $conditions] {
      set ::env(CHECK_$name) $value
    }
    set log $work/${side}_${corner}_$load.log
    lappend channels [list [open "|[list [info nameofexecutable] -no_init -exit scripts/check_views.tcl] >& $log" w] $log]
  }
  foreach channel $channels {
    lassign $channel handle log
    if {[catch {close $handle}]} {
      puts "CALIBRATE FAIL the $side session of $design at $corner stopped, see $log"
      exit 1
    }
  }
  set result {}
  foreach load [list sdc $heavy_load] {
    foreach condition $conditions {
      set name [lindex $condition 0]
      set file [open $work/${side}_${corner}_${load}_$name.txt]
      foreach line [split [string trim [read $file]] "\n"] {
        dict set result $load $name [lindex $line 0] [lrange $line 1 end]
      }
      close $file
    }
  }
  return $result
}

# RAW MODEL
# The next level adds an output pin's own capacitance to the load, so the tables are indexed at
# the port's load plus that capacitance.
set file [open $raw/${design}_$corner.lib]
set raw_lines [split [read $file] "\n"]
close $file
set pin_caps {}
set load_templates {}
set template ""
set pin ""
foreach line $raw_lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
    if {$variable eq "total_output_net_capacitance"} {
      dict set load_templates $template 1
    }
    set template ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance]} {
    dict set pin_caps $pin $capacitance
    set pin ""
  }
}

# SHIFTS
# A shift is keyed by port and table and holds one entry a condition. An output's shift follows
# its load linearly (a + b * index, from the two loads) and comes from the difference in slack
# (delays) or slew (transitions) between the sides. A constraint grows with an optimistic
# abstract slack.
proc difference {flat abstract load condition port index} {
  if {![dict exists $flat $load $condition $port] || ![dict exists $abstract $load $condition $port]} {
    return ""
  }
  set flat_value [lindex [dict get $flat $load $condition $port] $index]
  set abstract_value [lindex [dict get $abstract $load $condition $port] $index]
  if {abs($flat_value) >= 1e20 || abs($abstract_value) >= 1e20} {
    return ""
  }
  return [expr {$abstract_value - $flat_value}]
}

proc linear_shift {port sign light heavy} {
  global sdc_load heavy_load pin_caps
  set slope [expr {$sign * ($heavy - $light) / ($heavy_load - $sdc_load)}]
  set index_at_sdc [expr {$sdc_load + [dict get $pin_caps $port]}]
  return [list [expr {$sign * $light - $slope * $index_at_sdc}] $slope]
}

proc shifts {flat abstract} {
  global conditions heavy_load
  set result {}
  foreach condition [lmap entry $conditions {lindex $entry 0}] {
    dict for {port values} [dict get $flat sdc $condition] {
      set direction [lindex $values 0]
      if {$direction eq "clock"} {
        continue
      }
      if {$direction eq "input"} {
        foreach index {1 2 3 4} check {setup setup hold hold} table {rise_constraint fall_constraint rise_constraint fall_constraint} {
          set shift [difference $flat $abstract sdc $condition $port $index]
          if {$shift ne ""} {
            dict set result [list $port $check $table] $condition $shift
            continue
          }

          # write_timing_model can leave out one edge of a constraint (the asserting edge of a
          # reset). The missing table is copied from the other edge's and fitted to the flat slack.
          set other [expr {$index % 2 ? $index + 1 : $index - 1}]
          set flat_slack [lindex $values $index]
          set abstract_row [dict get $abstract sdc $condition $port]
          if {abs($flat_slack) < 1e20 && abs([lindex $abstract_row $index]) >= 1e20
              && abs([lindex $abstract_row $other]) < 1e20} {
            dict set result [list $port $check $table] $condition [expr {[lindex $abstract_row $other] - $flat_slack}]
            dict set ::copies [list $port $check $table] 1
          }
        }
        continue
      }
      foreach index {1 2 3 4 5 6 7 8} library {max max min min max max min min} \
          table {cell_rise cell_fall cell_rise cell_fall rise_transition fall_transition rise_transition fall_transition} {
        set light [difference $flat $abstract sdc $condition $port $index]
        if {$light eq ""} {
          continue
        }
        set heavy [difference $flat $abstract $heavy_load $condition $port $index]
        if {$heavy eq ""} {
          set heavy $light
        }
        set sign [expr {$index <= 2 ? 1.0 : -1.0}]
        dict set result [list $library $port $table] $condition [linear_shift $port $sign $light $heavy]
      }
    }
  }
  return $result
}

proc merge {first second} {
  dict for {key entries} $second {
    dict for {condition shift} $entries {
      if {[dict exists $first $key $condition]} {
        set shift [lmap old [dict get $first $key $condition] more $shift {expr {$old + $more}}]
      }
      dict set first $key $condition $shift
    }
  }
  return $first
}

# A condition that a port was not timed at takes the reference condition's shift.
proc shift_at {shifts key condition} {
  global reference
  if {[dict exists $shifts $key $condition]} {
    return [dict get $shifts $key $condition]
  }
  if {[dict exists $shifts $key $reference]} {
    return [dict get $shifts $key $reference]
  }
  return ""
}

# LIBERTY
proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc constraint_table {indent table value key shifts clock_slews} {
  global data_slews clock_drivers data_reference clock_reference
  set base [shift_at $shifts $key [condition $data_reference $clock_reference]]
  set rows {}
  foreach data $data_slews {
    set row {}
    foreach clock $clock_drivers {
      set shift 0.0
      if {$base ne ""} {
        set shift [expr {[shift_at $shifts $key [condition $data $clock_reference]]
          + [shift_at $shifts $key [condition $data_reference $clock]] - $base}]
      }
      lappend row [expr {$value + $shift}]
    }
    lappend rows [number_list $row]
  }
  return [list "$indent$table\(constraint_template\) \{" \
    "$indent  index_1(\"[number_list $data_slews]\");" \
    "$indent  index_2(\"[number_list $clock_slews]\");" \
    "$indent  values(\"[join $rows {", "}]\");" \
    "$indent\}"]
}

proc delay_table {indent table loads values axis key shifts clock_slews} {
  global data_slews clock_drivers data_reference clock_reference
  set points [expr {$axis eq "data" ? $data_slews : $clock_slews}]
  set drivers [expr {$axis eq "data" ? $data_slews : $clock_drivers}]
  set rows {}
  foreach driver $drivers {
    set condition [expr {$axis eq "data" ? [condition $driver $clock_reference] : [condition $data_reference $driver]}]
    set shift [shift_at $shifts $key $condition]
    lassign [expr {$shift eq "" ? {0.0 0.0} : $shift}] offset slope
    set row {}
    foreach load $loads value $values {
      set value [expr {$value + $offset + $slope * $load}]
      # A steep slew shift takes a transition below zero at loads under the pin's own
      # capacitance, which the next level never reaches, so transitions keep 1 ps at least.
      if {[string match *_transition $table]} {
        set value [expr {max($value, 1.0)}]
      }
      lappend row $value
    }
    lappend rows [number_list $row]
  }
  return [list "$indent$table\(${axis}_delay_template\) \{" \
    "$indent  index_1(\"[number_list $points]\");" \
    "$indent  index_2(\"[number_list $loads]\");" \
    "$indent  values(\"[join $rows {", "}]\");" \
    "$indent\}"]
}

proc numbers {text} {
  return [lmap value [split [string map {" " ""} $text] ","] {string trim $value}]
}

# Rebuilds one timing group. Constraints become tables over data and clock slew, delays and
# transitions tables over input slew (the clock's for a clock-to-output arc) and load. The
# clock tree paths stay scalar, since they are latencies that the top balances against.
proc timing_group {group pin library shifts} {
  set text [join $group "\n"]
  regexp {timing_type : (\w+);} $text -> type
  set clock_slews {}
  if {[regexp {related_pin : "([^"]+)";} $text -> related] && [dict exists $::clock_axes $library $related]} {
    set clock_slews [dict get $::clock_axes $library $related]
  }
  set check [dict get {setup_rising setup hold_rising hold combinational - rising_edge -
    min_clock_tree_path - max_clock_tree_path -} $type]
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    return $group
  }
  if {$check ne "-"} {
    foreach {present missing} {rise_constraint fall_constraint fall_constraint rise_constraint} {
      if {[string match "*$missing*" $text] || ![string match "*$present*" $text]
          || ![dict exists $::copies [list $pin $check $missing]]} {
        continue
      }
      set start [lsearch -glob $group "*$present*"]
      set end [lsearch -start $start -glob $group "*\}"]
      set group [linsert $group [expr {$end + 1}] {*}[string map [list $present $missing] [lrange $group $start $end]]]
    }
  }
  set axis [expr {$type eq "rising_edge" ? "clock" : "data"}]
  if {($check ne "-" || $axis eq "clock") && ![llength $clock_slews]} {
    puts "CALIBRATE FAIL no clock slews for the $type arc of $pin"
    exit 1
  }
  set result {}
  for {set position 0} {$position < [llength $group]} {incr position} {
    set line [lindex $group $position]
    if {![regexp {^(\s*)(\w+)\((\w+)\) \{$} $line -> indent table template]} {
      lappend result $line
      continue
    }
    set end [lsearch -start $position -exact $group "$indent\}"]
    set body [join [lrange $group $position $end] "\n"]
    set position $end
    if {![regexp {values\("([^"]*)"\);} $body -> values] || [regexp {values\("[^"]*",} $body]} {
      puts "CALIBRATE FAIL table $table of $pin is not a single row"
      exit 1
    }
    set values [numbers $values]
    if {$check ne "-"} {
      if {$template ne "scalar" || [llength $values] != 1} {
        puts "CALIBRATE FAIL constraint $table of $pin is not scalar"
        exit 1
      }
      lappend result {*}[constraint_table $indent $table [lindex $values 0] [list $pin $check $table] $shifts $clock_slews]
    } else {
      if {![regexp {index_1\("([^"]*)"\);} $body -> loads] || ![dict exists $::load_templates $template]} {
        puts "CALIBRATE FAIL $table of $pin has no load index"
        exit 1
      }
      lappend result {*}[delay_table $indent $table [numbers $loads] $values $axis [list $library $pin $table] $shifts $clock_slews]
    }
  }
  return $result
}

proc write_library {target library shifts} {
  global raw_lines data_slews
  set clock_slews [lindex [dict values [dict get $::clock_axes $library]] 0]
  set result {}
  set pin ""
  set group {}
  set indent ""
  foreach line $raw_lines {
    if {$indent ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        lappend result {*}[timing_group $group $pin $library $shifts]
        set indent ""
      }
      continue
    }
    if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
      set group [list $line]
      continue
    }
    if {[regexp {^\s*library \((\w+)\)} $line -> name] && $library eq "min"} {
      set line [string map [list "($name)" "(${name}_min)"] $line]
    } elseif {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> space]} {
      foreach {axis points} [list data $data_slews clock $clock_slews] {
        lappend result "${space}lu_table_template(${axis}_delay_template) \{" \
          "$space  variable_1 : input_net_transition;" "$space  variable_2 : total_output_net_capacitance;" \
          "$space  index_1(\"[number_list $points]\");" "$space  index_2(\"1.0, 100.0\");" "$space\}"
      }
      lappend result "${space}lu_table_template(constraint_template) \{" \
        "$space  variable_1 : constrained_pin_transition;" "$space  variable_2 : related_pin_transition;" \
        "$space  index_1(\"[number_list $data_slews]\");" "$space  index_2(\"[number_list $clock_slews]\");" "$space\}"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend result $line
  }
  set file [open $target w]
  puts -nonewline $file [join $result "\n"]
  close $file
}

# ROUNDS
# The next level derates the model's delay arcs, so a second round takes up what the first left.
set copies {}
set flat [side flat $raw]
set abstract [side abstract $raw]
set total [shifts $flat $abstract]

# CLOCK AXES
# A clock pin's axis is the rising slew that each buffer gives at the pin in the abstract, the
# late one for the maximum library and the early one for the minimum library.
set clock_axes {}
dict for {port values} [dict get $abstract sdc $reference] {
  if {[lindex $values 0] ne "clock"} {
    continue
  }
  foreach library {max min} index {5 7} {
    set axis {}
    foreach driver $clock_drivers {
      set slew [lindex [dict get $abstract sdc [condition $data_reference $driver] $port] $index]
      if {[llength $axis] && $slew <= [lindex $axis end]} {
        puts "CALIBRATE FAIL the clock axis of $port does not rise with the drivers ([join $axis {, }], $slew)"
        exit 1
      }
      lappend axis $slew
    }
    dict set clock_axes $library $port $axis
  }
}
if {![dict size $clock_axes]} {
  puts "CALIBRATE FAIL no clock port in the sessions of $design at $corner"
  exit 1
}
foreach round {1 2} {
  foreach library {max min} suffix {"" _min} {
    write_library $output/${design}_$corner$suffix.lib $library $total
  }
  set abstract [side abstract $output]
  if {$round == 1} {
    set total [merge $total [shifts $flat $abstract]]
  }
}

# REPORT
proc worst {pairs} {
  set best {0.0 -}
  foreach {value where} $pairs {
    if {abs($value) > abs([lindex $best 0])} {
      set best [list $value $where]
    }
  }
  return $best
}

set shifted {}
set data_span {}
set clock_span {}
set high [condition [lindex $data_slews end] $clock_reference]
set low_clock [condition $data_reference [lindex $clock_drivers 0]]
set high_clock [condition $data_reference [lindex $clock_drivers end]]
dict for {key entries} $total {
  set port [lindex $key 1]
  set at_reference [lindex [dict get $entries $reference] 0]
  if {[llength $key] == 3 && [string match cell_* [lindex $key 2]] && [llength [dict get $entries $reference]] == 2} {
    set index [expr {$sdc_load + [dict get $pin_caps $port]}]
    set at_reference [expr {$at_reference + [lindex [dict get $entries $reference] 1] * $index}]
  }
  if {![string match *_transition [lindex $key end]]} {
    lappend shifted $at_reference $key
  }
  foreach {span low high_name} [list data_span $reference $high clock_span $low_clock $high_clock] {
    if {[dict exists $entries $low] && [dict exists $entries $high_name]} {
      lappend $span [expr {[lindex [dict get $entries $high_name] 0] - [lindex [dict get $entries $low] 0]}] $key
    }
  }
}
set residuals {}
set slew_residuals {}
foreach load [list sdc $heavy_load] {
  foreach condition [lmap entry $conditions {lindex $entry 0}] {
    dict for {port values} [dict get $flat $load $condition] {
      foreach index {1 2 3 4} {
        set value [difference $flat $abstract $load $condition $port $index]
        if {$value ne ""} {
          lappend residuals $value "$port $condition $load"
        }
      }
      set timed [llength [lmap slack [lrange $values 1 4] {expr {abs($slack) < 1e20 ? 1 : [continue]}}]]
      if {[lindex $values 0] eq "output" && $timed} {
        foreach index {5 6 7 8} {
          set value [difference $flat $abstract $load $condition $port $index]
          if {$value ne ""} {
            lappend slew_residuals $value "$port $condition $load"
          }
        }
      }
    }
  }
}
puts "CALIBRATE $design $corner data slews [join $data_slews {, }] ps"
dict for {port axis} [dict get $clock_axes max] {
  puts "CALIBRATE $design $corner $port slews [join [lmap slew $axis {format %.1f $slew}] {, }] ps from [join $clock_drivers {, }]"
}
puts [format "CALIBRATE %s %s largest shift %.1f ps at %s, largest residual %.1f ps at %s" \
  $design $corner {*}[worst $shifted] {*}[worst $residuals]]
puts [format "CALIBRATE %s %s largest change over the data axis (offset) %.1f ps at %s" $design $corner {*}[worst $data_span]]
puts [format "CALIBRATE %s %s largest change over the clock axis (offset) %.1f ps at %s" $design $corner {*}[worst $clock_span]]
puts [format "CALIBRATE %s %s largest transition residual %.1f ps at %s" $design $corner {*}[worst $slew_residuals]]
