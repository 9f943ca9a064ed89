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
# paths too. Flops and clock cells keep their threshold.
set margin [expr {$::env(SWAP_SETUP_MARGIN) * 1e-12}]
set guard [expr {$::env(SWAP_HOLD_GUARD) * 1e-12}]
set swapped 0
set kept 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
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
    set hold 1.0
    foreach pin [get_pins -of_objects $sta_inst] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    if {$hold * 1e-9 < $guard} {
      incr kept
      continue
    }
    $inst swapMaster [$db findMaster $target]
    incr count
  }
  set swapped [expr {$swapped + $count}]
  report_state "pass $pass, $count cells"
  if {$count == 0} {
    break
  }
}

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
