source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The route repair's extraction of these same wires is read. Extracting here would drop the
# router's patches from the database that this stage writes (see route_repair.tcl).
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ROUTE_REPAIR_SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "THRESHOLD SWAP $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
}
report_state before

# SWAPS
# An LVT or RVT cell of ASAP7 has the same footprint and pins as its SLVT twin, and differs only
# in the threshold layer, so a swap on the routed database needs no new wire. Each pass takes
# the worst path to every endpoint within the margin and swaps each logic cell on it to SLVT,
# unless the cell's pins have less hold slack than the guard, since the swap speeds its hold
# paths too. Flops, clock cells and dont_touch cells keep their threshold. Slack properties and
# -slack_max are in the libraries' time unit (ps), and the margin and guard in seconds, so each
# is converted; the clean build of bd9ec3b still compared them as if in ns, which made the
# margin and the guard about zero.
set margin [expr {$::env(SWAP_SETUP_MARGIN) * 1e-12}]
set guard [expr {$::env(SWAP_HOLD_GUARD) * 1e-12}]
set swapped 0
set kept 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max [sta::time_sta_ui $margin] -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
          || [$inst isDoNotTouch]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set candidates $inst [list [$pin instance] "${stem}SL"]
      }
    }
  }
  set count 0
  dict for {inst entry} $candidates {
    lassign $entry sta_inst target
    set hold 1e30
    foreach pin [get_pins -of_objects $sta_inst] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    if {[sta::time_ui_sta $hold] < $guard} {
      incr kept
      continue
    }
    $inst swapMaster [$db findMaster $target]
    incr count
  }
  set swapped [expr {$swapped + $count}]

  # The incremental update after a pass of swaps left a stale worst slack (-679.3 ps on the top
  # with no failing endpoint, where a path report read 5.0 ps). Every delay is invalidated so
  # that the figures and the next pass rest on a full update.
  sta::delays_invalid
  report_state "pass $pass, $count cells"
  if {$count == 0} {
    break
  }
}

# SLEW
# The route repair's full reroute can leave a few pins over the slew limit that its repair had
# met: 4 loads of one net of the top in the clean build of bd9ec3b, at 328.6 ps against 320 ps.
# The driver of each such pin is swapped to its SLVT twin in the same way, unless it is a flop,
# clock cell or dont_touch cell, is already SLVT, or has less hold slack than the guard. In sta
# on that build's sign-off SPEF, the swap took the four pins to 314.0 ps.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}
set slew_swapped 0
set slew_kept 0
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
        || [$inst isDoNotTouch]} {
      continue
    }
    set hold 1e30
    foreach cell_pin [get_pins -of_objects [$driver instance]] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    if {[sta::time_ui_sta $hold] < $guard} {
      incr slew_kept
      continue
    }
    $inst swapMaster [$db findMaster "${stem}SL"]
    incr slew_swapped
  }
}
utl::info FLW 941 "$slew_swapped drivers swapped to SLVT for slew, $slew_kept kept for hold,\
  [sta::max_slew_violation_count] pins over the slew limit"

# RESULT
# The parasitics are read once more, so that the figures below rest on the extracted wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
utl::info FLW 940 "$swapped cells swapped to SLVT, $kept kept for hold; SLVT $slvt of $cells cells"
report_state after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
