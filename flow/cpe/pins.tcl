set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge_margin 1.0

proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread the pins evenly from one end of the span to the other, each on a track of its layer and
# reaching into the die along that layer. An M4 pin drawn across its tracks had no access point
# for the router (DRT-0074).
proc place_row {names edge first last layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set grid [expr {$edge eq "west" ? [$tracks getGridY] : [$tracks getGridX]}]
  set offset [expr {[lindex $grid 0] / double($dbu)}]
  set pitch [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set size [expr {$edge eq "west" ? {0.2 0.024} : {0.024 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Reset and test pins sit at the north end, where they enter the north channel, and the
# register port at the south end beside the register block.
set west_pins [pins_matching {
  rst_n scan_en test_mode scan_in* scan_out*
  rx_valid rx_data* rx_ready
  db_valid db_data* db_ready
  reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
}]
place_row [lreverse $west_pins] west $edge_margin [expr {$die_height - $edge_margin}] M4

# SOUTH EDGE
# Cache links stay within the top logic, west of the channel in front of u_bank0.
set top_east [expr {[lindex [[$block findInst u_bank0] getLocation] 0] / double($dbu) - 10.0}]
set south_pins [pins_matching {cr_valid cr_data* cr_ready cq_credit cq_valid cq_data*}]
place_row $south_pins south $edge_margin [expr {$top_east - $edge_margin}] M5

# NORTH EDGE
# clk stands above the middle of the partition row, where the clock trunk has its root.
set row_west [[[$block findInst u_bank0] getBBox] xMin]
set row_east [[[$block findInst u_bank7] getBBox] xMax]
set row_middle [expr {($row_west + $row_east) / 2.0 / $dbu}]
place_row {clk} north $row_middle $row_middle M5
set queue_head_pins [pins_matching {qh_valid qh_data* qh_ready}]
place_row $queue_head_pins north [expr {0.75 * $die_width}] [expr {$die_width - $edge_margin}] M5

# QUEUE-HEAD STATION
# The qh port registers are fenced into the top rows of the north channel under their pins, in
# groups of ten neighbouring pins, so that the station stays at the pins instead of drifting
# west towards the FIFO it feeds. The fences are short, because the placer keeps every other
# cell out of them and the rows below carry the qh bus repeaters. One fence per pin stopped
# the global placer at a quarter of its usual iterations, with the logic spread over the die.
# The register of a qh pin is the nearest station flop in the fan-out of an input pin or in
# the fan-in of an output pin.
proc station_registers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set toward [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  set away [expr {$toward eq "INPUT" ? "OUTPUT" : "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set hop 0} {$hop < 4} {incr hop} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $toward} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[string match "u_qh_station/*" [$inst getName]]} {
            lappend found $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq $away && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    if {[llength $found]} {
      return [lsort -unique $found]
    }
    set nets [lsort -unique $next]
  }
  return {}
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set fence_top [$core yMax]
set fence_bottom [expr {$fence_top - 3 * [$site getHeight]}]
set pins_per_fence 10

set fenced 0
for {set first 0} {$first < [llength $queue_head_pins]} {incr first $pins_per_fence} {
  set ports [lrange $queue_head_pins $first [expr {$first + $pins_per_fence - 1}]]
  set registers {}
  foreach port $ports {
    foreach inst [station_registers $port] {
      if {[$inst getGroup] eq "NULL"} {
        lappend registers $inst
      }
    }
  }

  set left [[[$block findBTerm [lindex $ports 0]] getBBox] xMin]
  set right [[[$block findBTerm [lindex $ports end]] getBBox] xMax]
  set left [expr {max($left - [$site getWidth] * 20, [$core xMin])}]
  set right [expr {min($right + [$site getWidth] * 20, [$core xMax])}]
  set index [expr {$first / $pins_per_fence}]
  set region [odb::dbRegion_create $block "qh_station_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $fence_bottom $right $fence_top
  set group [odb::dbGroup_create $region "qh_station_$index"]
  foreach inst $registers {
    $group addInst $inst
    incr fenced
  }
}
utl::info FLW 905 "$fenced qh station registers fenced under their pins"
