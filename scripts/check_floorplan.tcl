set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/cpe_bank/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  ord::dbu_to_microns $value
}

# FLOW SETTINGS
set settings [dict create]
set config [open "$root/flow/cpe_bank/config.mk"]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

foreach {name expected} {MAX_ROUTING_LAYER M6 BANK_FREE_UTILIZATION 52 BANK_SRAM_CHANNEL 5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}
set channel 5.0
set top_level [[$tech findLayer M6] getRoutingLevel]

# OUTLINE AND SRAM KEEP-OUTS
# Each SRAM stands on the south edge in the west half, unrotated so that its pins face west, with
# its 5 um pin channel and the row halo free of cells.
set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend srams $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {abs([um [expr {[$box yMin] - [$core yMin]}]]) > 0.3} {
    fail "$name is not on the south edge"
  }
  if {[$box xMax] > [$die xMax] / 2} {
    fail "$name reaches beyond the west half"
  }
  lappend keepouts [list $name [expr {[$box xMin] - [ord::microns_to_dbu $channel]}] [$box yMin] \
    [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]
}
if {[llength $srams] != 3} {
  fail "[llength $srams] SRAMs, not 3"
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# UTILIZATION
# The free area is the core less the SRAM band with its channels and halo. The logic was sized
# at 52% of it, and global placement has only the port buffers to add, so more than 55% means the
# outline no longer fits the netlist.
set band_right 0
set band_top 0
foreach keepout $keepouts {
  set band_right [expr {max($band_right, [lindex $keepout 3] + [ord::microns_to_dbu $channel])}]
  set band_top [expr {max($band_top, [lindex $keepout 4])}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set band_area [expr {[um [expr {$band_right - [$core xMin]}]] * [um [expr {$band_top - [$core yMin]}]]}]
set utilization [expr {100.0 * $logic_area / ($core_area - $band_area)}]
puts [format "Utilization %.1f%% of the free area (%.1f um2 of cells, %.1f um2 free)" \
  $utilization $logic_area [expr {$core_area - $band_area}]]
if {$utilization > 55.0 || $utilization < 45.0} {
  fail [format "utilization %.1f%% lies outside 45 to 55%%" $utilization]
}

# PINS
# Each east pin faces the west pin that continues it. The eastward feedthroughs (evt, ret, take)
# cross on M6, and the westward ones on M6 as far as the band's slots go, then on M4.
# A west bus has as many more bits as stop in this bank, so west bit i continues as east bit i
# less the difference of the widths.
set pins [dict create]
set widths [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has no single pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  dict set pins $name [list $side $layer [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
  regexp {^(\w+?)(\[\d+\])?$} $name -> bus
  dict incr widths $bus
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "$name is on $layer, above M6"
  }
}

dict for {name pin} $pins {
  lassign $pin side layer y x
  if {[regexp {^(evt|ret|take|head|stat)_([we])_(\w+?)(?:\[(\d+)\])?$} $name -> group edge field index]} {
    set expected [expr {$edge eq "w" ? "west" : "east"}]
    if {$side ne $expected || $layer ni {M4 M6}} {
      fail "$name is on the $side edge on $layer"
    }
    if {$edge eq "e" && $group in {evt ret take} && $layer ne "M6"} {
      fail "eastward feedthrough pin $name is on $layer, not M6"
    }
    if {$edge eq "e"} {
      set west_bus "${group}_w_$field"
      set shift [expr {[dict get $widths $west_bus] - [dict get $widths "${group}_e_$field"]}]
      set partner [expr {$index eq "" ? $west_bus : "$west_bus\[[expr {$index + $shift}]\]"}]
      if {![dict exists $pins $partner]} {
        fail "$name has no west pin $partner"
      } elseif {[lindex [dict get $pins $partner] 1] ne $layer || [lindex [dict get $pins $partner] 2] != $y} {
        fail "$name does not face $partner"
      }
    }
  } elseif {$side ne "north" || $layer ne "M5"} {
    fail "$name is on the $side edge on $layer"
  }
}
set clock_offset [um [expr {abs([lindex [dict get $pins clk] 3] - [$die xMax] / 2)}]]
if {$clock_offset > 0.5} {
  fail [format "clk stands %.2f um from the centre of the north edge" $clock_offset]
}

# SUPPLY LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName], above M6"
        break
      }
    }
  }
}

# SCAN FLOPS
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {![string match SDFH* $name]} {
    fail "[$inst getName] is a $name, not a scan flop"
  }
  incr flops
}

# SCAN CHAIN
# The chain is walked from scan_in through buffers to each SI in turn, and must reach scan_out
# after every scan flop.
proc chain_loads {net {pin SI}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output $pin]
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq $pin} {
      lappend loads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} {
      lappend loads scan_out
    }
  }
  return $loads
}

set net [[$block findBTerm scan_in] getNet]
set length 0
set visited [dict create]
while 1 {
  set loads [chain_loads $net]
  if {[llength $loads] != 1} {
    fail "the chain branches or breaks after $length flops"
    break
  }
  set next [lindex $loads 0]
  if {$next eq "scan_out"} {
    break
  }
  if {[dict exists $visited [$next getName]]} {
    fail "the chain loops at [$next getName]"
    break
  }
  dict set visited [$next getName] 1
  incr length
  set net [[$next findITerm QN] getNet]
}
puts "Scan chain of $length flops, $flops scan flops"
if {$length != $flops} {
  fail "the chain holds $length of $flops scan flops"
}

set enabled [llength [chain_loads [[$block findBTerm scan_en] getNet] SE]]
if {$enabled != $flops} {
  fail "scan_en reaches $enabled of $flops scan flops"
}

if {[llength $failures]} {
  puts "Floorplan check failed: [llength $failures] violations"
  exit 1
}
puts "Floorplan check passed"
