source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One extraction serves both corners, each read under its own name so that fast-corner hold
# takes the routed wires too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets follow the built tree's mean arrival, as in the flow SDC after the tree.
set ::clock_tree_built 1
read_sdc $::env(ROUTE_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  puts "ROUTE REPAIR $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min],\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
report_state before

# REPAIR
# Each net is recorded with its pins, their masters and places first, so that the nets that
# repair changed can be counted. Only the cells that are new or resized are legalized.
proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_records]

# Repair has no estimate of its own for the nets that it changes (EST-0027), and ASAP7 has no
# wire-load model. The global route estimates those nets, and every other net then takes its
# extracted wires again from the SPEF.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
report_state repaired

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# With only the changed nets' wires removed, the detailed router's first pass on the partition
# reached 338,433 violations at 40%, and on the top it stopped with broken connectivity on nets
# that repair had not touched. Every signal net is therefore routed again from its guides,
# which global routing keeps for the nets that did not change.
set rerouted 0
dict for {name pins} [net_records] {
  if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
    incr rerouted
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "[llength $changed] cells new or resized, $rerouted nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
source_step_tcl PRE DETAIL_ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the route repair."
}

# RESULT
# Extraction drops the router's patches (min-area and corner fixes), so the database is written
# before it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_state after
