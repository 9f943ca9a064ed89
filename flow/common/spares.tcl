read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

proc by_name {patterns} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

# GROUPS
# The level's own file lists the groups that the clusters serve (spare_groups), the clearance
# from each core edge (spare_clearance, um, west south east north), the density bin and the
# search radius (spare_bin, spare_search_radius, um).
source $::env(SPARE_GROUPS)

# CLUSTER
# One cluster holds what a control fix of a flop or two, a few gates and a read-mux bit needs.
# ASAP7 has no MUX2, so a mux bit is the AO22 with an inverter on its select.
set cluster_cells {
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# ROWS AND OBSTACLES
# A row that holds a crossing buffer (FIRM and dont_touch since placement) takes no spare, and
# neither does the band along a core edge where the port buffers stand.
lassign [lmap value $spare_clearance {dbu $value}] clear_west clear_south clear_east clear_north
set held_rows {}
set boxes {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM" && $status ne "FIXED" && $status ne "LOCKED" && $status ne "COVER"} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$status eq "FIRM" && [$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    lappend held_rows [$box yMin]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set held_rows [lsort -integer -unique $held_rows]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[lsearch -exact -integer -sorted $held_rows [$box yMin]] >= 0} {
    continue
  }
  if {[$box yMin] < [$core yMin] + $clear_south || [$box yMax] > [$core yMax] - $clear_north} {
    continue
  }
  set low [expr {max([$box xMin], [$core xMin] + $clear_west)}]
  set high [expr {min([$box xMax], [$core xMax] - $clear_east)}]
  if {$high > $low} {
    lappend rows [list [$box yMin] $low $high [$row getOrient]]
  }
}

# Each row keeps the intervals that its fixed cells and blockages take.
set taken [dict create]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set y [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
utl::info FLW 940 "spares: [llength $rows] row segments open to spares, [llength $held_rows] rows hold crossing buffers"

# DENSITY
# Cell area in square bins over the core, from the global placement.
set bin [dbu $spare_bin]
set density [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr density $key [expr {[$box getDX] * [$box getDY]}]
}

# TARGETS
# A group's cells are split into parts along their longer spread, and each part's centroid is a
# target. The cluster goes to the least filled bin within the search radius whose centre lies in
# an open row, and to the nearest open bin when none does.
proc spare_targets {insts parts} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set targets {}
  for {set part 0} {$part < $parts} {incr part} {
    set chunk [lrange $points [expr {$part * [llength $points] / $parts}] [expr {($part + 1) * [llength $points] / $parts - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 0}]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 1}]] / [llength $chunk]}]
    lappend targets [list $x $y]
  }
  return $targets
}

proc open_row {y} {
  foreach row $::rows {
    lassign $row row_y low high
    if {$y >= $row_y && $y < $row_y + $::row_height} {
      return $row
    }
  }
  return {}
}

proc earlier {score other} {
  foreach a $score b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

proc cluster_place {x y} {
  set radius [dbu $::spare_search_radius]
  set best {}
  set best_score {}
  foreach row $::rows {
    lassign $row row_y low high
    set centre_y [expr {$row_y + $::row_height / 2}]
    for {set centre_x [expr {$low + $::bin / 2}]} {$centre_x <= $high - $::bin / 2} {incr centre_x [expr {$::bin / 2}]} {
      set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      set key [list [expr {$centre_x / $::bin}] [expr {$centre_y / $::bin}]]
      set filled [expr {[dict exists $::density $key] ? [dict get $::density $key] : 0}]
      set score [expr {$distance <= $radius ? [list 0 $filled $distance] : [list 1 $distance 0]}]
      if {$best eq {} || [earlier $score $best_score]} {
        set best [list $centre_x $centre_y]
        set best_score $score
      }
    }
  }
  return $best
}

# SITES
# Each cell takes the open site nearest the cluster centre that overlaps no fixed cell, blockage
# or spare placed before it.
proc free_site {x y width} {
  set best {}
  set best_distance {}
  foreach row $::rows {
    lassign $row row_y low high orient
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > [dbu 4.0] || ($best ne {} && $dy >= $best_distance)} {
      continue
    }
    set intervals [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    set start [expr {[$::core xMin] + ($x - $width / 2 - [$::core xMin]) / $::site_width * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      if {$best ne {} && $dy + ($step - 1) * $::site_width > $best_distance} {
        break
      }
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $::site_width}]
        set right [expr {$left + $width}]
        if {$left < $low || $right > $high} {
          continue
        }
        set distance [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$best ne {} && $distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach interval $intervals {
          if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $left $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# SPARES
set power [$block findNet VDD]
set ground [$block findNet VSS]
set added 0
set area 0
foreach group $spare_groups {
  lassign $group label insts parts clock_name
  if {![llength $insts]} {
    utl::error FLW 941 "spares: group $label matches no cell"
  }
  set clock [[$block findBTerm $clock_name] getNet]
  set index 0
  foreach target [spare_targets $insts $parts] {
    set name spare_${label}$index
    lassign [cluster_place {*}$target] x y
    set low [odb::dbNet_create $block ${name}_low]
    set placed {}
    foreach {cell master_name} $cluster_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$cell]
      set place [free_site $x $y [$master getWidth]]
      if {$place eq {}} {
        utl::error FLW 942 "spares: no open site for ${name}_$cell near [um $x] [um $y] um"
      }
      lassign $place left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}]]
      dict incr density [list [expr {($left + [$master getWidth] / 2) / $bin}] [expr {($bottom + $row_height / 2) / $bin}]] \
        [expr {[$master getWidth] * [$master getHeight]}]
      [$inst findITerm VDD] connect $power
      [$inst findITerm VSS] connect $ground
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } elseif {[$mterm getName] eq "L"} {
          $iterm connect $low
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      # A dont_touch flop stops the tree builder, so the flops stay free and only the gates and
      # tie cells are held.
      if {![string match flop* $cell]} {
        $inst setDoNotTouch 1
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      incr added
    }
    $low setDoNotTouch 1
    utl::info FLW 943 [format "spares: %s at %.2f %.2f um (target %.2f %.2f um), clock %s" \
      $name [um $x] [um $y] [um [lindex $target 0]] [um [lindex $target 1]] $clock_name]
    incr index
  }
}

# UTILIZATION
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] * [$box getDY]}]
  }
}
utl::info FLW 944 [format "spares: %d cells, %.2f um2, %.3f%% of the standard cell area before them" \
  $added [expr {$area / 1e6}] [expr {100.0 * $area / $cell_area}]]

write_db $::env(SPARE_OUT)
