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

# Spread the pins evenly from one end of the span to the other, each on a track of its layer.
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
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.2} \
      -force_to_die_boundary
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
place_row {clk} north [expr {$die_width / 2}] [expr {$die_width / 2}] M5
set queue_head_pins [pins_matching {qh_valid qh_data* qh_ready}]
place_row $queue_head_pins north [expr {0.75 * $die_width}] [expr {$die_width - $edge_margin}] M5

# QUEUE-HEAD STATION
# Each qh port register is fenced into the north channel under its own pin, so that the
# station stays at the pins instead of drifting west towards the FIFO it feeds.
proc station_registers {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set hop 0} {$hop < 2} {incr hop} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match "u_qh_station/*" [$inst getName]]} continue
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set channel_bottom [expr {[lindex [[$block findInst u_bank0] getLocation] 1] + [[[$block findInst u_bank0] getMaster] getHeight]}]
set channel_top [[$block getCoreArea] yMax]
set half_pitch [expr {round(0.5 * (0.25 * $die_width - $edge_margin) / ([llength $queue_head_pins] - 1) * $dbu)}]
set fenced 0
set index 0
foreach port $queue_head_pins {
  set registers {}
  foreach inst [station_registers $port] {
    if {[$inst getGroup] eq "NULL"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} continue

  set pin_x [[[$block findBTerm $port] getBBox] xCenter]
  set region [odb::dbRegion_create $block "qh_station_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$pin_x - $half_pitch}] $channel_bottom [expr {$pin_x + $half_pitch}] $channel_top
  set group [odb::dbGroup_create $region "qh_station_$index"]
  foreach inst $registers {
    $group addInst $inst
    incr fenced
  }
  incr index
}
utl::info FLW 905 "$fenced qh station registers fenced under their pins"
