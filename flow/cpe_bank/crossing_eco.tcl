set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# CROSSING ECO
# After the route repair, a few crossings still missed their 55 ps because the detailed router
# had pushed them off their pin's track: the bank's own short M4 wires held pieces of it, and the
# crossing stepped round them on M3, M5 and M6 or ran beside a rail. This stage takes each
# crossing within 2 ps of its budget, removes its wires and those of every other net that has a
# wire end on the crossing's track, guides the crossing straight again and routes only the nets
# without wires. The wires of every other net stay as they are.

# PARASITICS
# The route repair extracted the routed database after writing it, so its SPEF is that of this
# database. Extraction in this session would drop the router's patches (min-area and corner
# fixes) from the wires, and a detailed route on such a database finds a violation on nearly
# every net (328,296 at 30% in a trial).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_repair.spef
}
set ::clock_tree_built 1
read_sdc $::env(ROUTE_REPAIR_SDC)
set_propagated_clock [all_clocks]

# Slack in ps, the unit of the libraries.
proc crossing_slacks {} {
  set slacks {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]
        || ![llength [[[$buffer findITerm A] getNet] getBTerms]]} {
      continue
    }
    set path [find_timing_paths -to [get_ports [$bterm getName]] -path_delay max]
    dict set slacks [$bterm getName] [get_property $path slack]
  }
  return $slacks
}

proc report_crossings {label slacks} {
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  set below 0
  foreach value [dict values $slacks] {
    if {$value < 0} {
      incr below
    }
  }
  puts [format "CROSSING ECO %s: worst crossing %.1f ps, %d of %d below 0, setup %.1f ps, hold %.1f ps" \
    $label $worst $below [dict size $slacks] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set before [crossing_slacks]
report_crossings before $before

# NETS TO ROUTE AGAIN
set margin 2.0
set tracks {}
set rerouted {}
set raised {}
dict for {name slack} $before {
  if {$slack >= $margin} {
    continue
  }
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  lappend tracks [list $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set rerouted [[$bterm getNet] getName] 1
  if {$layer eq "M4"} {
    lappend raised $name
  }
  puts [format "Crossing %s at %.1f ps on %s" $name $slack $layer]
}
set half_track [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set blocking 0
  while {!$blocking} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set y [lindex [$decoder getPoint] 1]
      foreach track $tracks {
        lassign $track track_layer track_y
        if {$layer eq $track_layer && abs($y - $track_y) <= $half_track} {
          set blocking 1
        }
      }
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  if {$blocking} {
    dict set rerouted [$net getName] 1
  }
}
utl::info FLW 960 "[llength $tracks] crossings and [expr {[dict size $rerouted] - [llength $tracks]}] nets on their tracks routed again"
if {![llength $tracks]} {
  exit
}
dict for {name unused} $rerouted {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

# ROUTING
# The incremental route can stop with DRT-1231 on a pin of a net that still has its wires, which
# then have no access point left for it. That net's wires are removed too and the route is run
# again, at most five times.
source $eco_dir/feedthrough_guides.tcl

# RAISED CROSSINGS
# A crossing with its pin on M4 that is still near its budget runs on M6 over its row instead,
# and drops to the pin in the pin's own gcell. M6 has 40% less resistance a micron than M4, and
# the bank's short wires cannot take its track there.
foreach name $raised {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [[lindex [$net getITerms] 0] getAvgXY] found buffer_x buffer_y
  lassign [gcell_span $grid_x [$die xMax] $buffer_x] bx0 bx1
  lassign [gcell_span $grid_y [$die yMax] $buffer_y] by0 by1
  lassign [gcell_span $grid_x [$die xMax] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] px0 px1
  lassign [gcell_span $grid_y [$die yMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] py0 py1

  $net clearGuides
  for {set below 1} {$below < 6} {incr below} {
    add_guide $net M$below M[expr {$below + 1}] $bx0 $by0 $bx1 $by1
  }
  if {$by0 != $py0} {
    add_guide $net M5 M5 $bx0 [expr {min($by0, $py0)}] $bx1 [expr {max($by1, $py1)}]
  }
  add_guide $net M5 M6 $bx0 $py0 $bx1 $py1
  add_guide $net M6 M6 [expr {min($bx0, $px0)}] $py0 [expr {max($bx1, $px1)}] $py1
  add_guide $net M6 M5 $px0 $py0 $px1 $py1
  add_guide $net M5 M4 $px0 $py0 $px1 $py1
  add_guide $net M4 M4 $px0 $py0 $px1 $py1
}
utl::info FLW 962 "[llength $raised] crossings guided along M6"
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_crossing_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pin ""
  if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set net NULL
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "crossing ECO: DRT-1231 on $pin, whose net has no wires to remove"
  }
  utl::warn FLW 961 "crossing ECO: [$net getName] routed again for $pin (DRT-1231), attempt [expr {$attempt + 1}]"
  odb::dbWire_destroy [$net getWire]
}
check_antennas -report_file $::env(REPORTS_DIR)/crossing_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the crossing ECO."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_crossing_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_crossings after [crossing_slacks]
