set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set hop 0} {$hop < 8} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

# CHAIN MEMBERS
# Chain 8 holds the scan flops on clk and chain 9 those on reg_clk. The reset synchronizers
# are not scan flops and stay out.
set members [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 921 "[$inst getName] is already on a chain"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $members $port]} {
    utl::error FLW 922 "[$inst getName] is clocked from '$port'"
  }
  dict lappend members $port [list {*}[centre $inst] $inst]
}

# ORDER
# The top logic is walked in columns 4 um wide, alternately up and down, from the west edge
# east and back, ending at the west edge where scan_out stands. Flops east of the top logic
# (the qh station and the reset pipelines in the north channel) are visited on the way out and
# back, odd ones going east and even ones coming west, so the chain has no long return wire.
set top_east [expr {[ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMin]] - 5.0}]
set column_width 4.0

proc serpentine {flops column_width} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 0] / $column_width)}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

proc chain_order {flops top_east column_width} {
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 0] < $top_east} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set west [serpentine $west $column_width]
  set half [expr {[llength $west] / 2}]
  set east [lsort -real -index 0 $east]
  set outward {}
  set homeward {}
  set index 0
  foreach flop $east {
    if {$index % 2} {
      lappend homeward $flop
    } else {
      lappend outward $flop
    }
    incr index
  }
  set order [concat [lrange $west 0 [expr {$half - 1}]] $outward [lreverse $homeward] [lrange $west $half end]]
  return [lmap flop $order {lindex $flop 2}]
}

# SYNCHRONIZERS
# The second stage of a synchronizer follows its first stage on the chain, so the first stage
# never drives another flop's scan input and a chain never ends on it.
proc keep_synchronizers_together {chain} {
  set block [ord::get_db_block]
  set second_stages {}
  foreach inst $chain {
    set name [$inst getName]
    if {![string match *_sync.stage* $name]} {
      continue
    }
    foreach {first second} {{stage\[0\]} {stage\[1\]} {stage[0]} {stage[1]}} {
      set partner [$block findInst [string map [list $first $second] $name]]
      if {[string first $first $name] >= 0 && $partner ne "NULL"} {
        dict set second_stages $name $partner
        break
      }
    }
  }
  set partners [dict values $second_stages]
  set order {}
  foreach inst $chain {
    if {$inst in $partners} {
      continue
    }
    lappend order $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend order [dict get $second_stages [$inst getName]]
    }
  }
  return $order
}

# STITCH
# Each flop's QN drives the next SI, so the data is inverted at every stage. The unused scan_in
# bits and the tied scan_out bits of the RTL get port buffers here, after buffer_ports.
proc stitch {chain index buffer_master} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set chain_net [odb::dbNet_create $block "scan_chain${index}_in"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm Y] connect $chain_net

  foreach flop $chain {
    [$flop findITerm SI] connect $chain_net
    set output [$flop findITerm QN]
    set chain_net [$output getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $chain_net
    }
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$out_port getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net

  # Port buffers start at their pins, and detailed placement legalizes them.
  foreach {name port} [list scan_in${index}_buffer $in_port scan_out${index}_buffer $out_port] {
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    $inst setLocation [$core xMin] [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 923 "chain $index: [llength $chain] flops from scan_in\[$index\] to scan_out\[$index\]"
}

# SCAN ENABLE
# Every scan flop's SE joins the loads of the scan_en port buffer, and the resizer builds the
# fanout tree before detailed placement.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable_net
  }
}

foreach {clock index} {clk 8 reg_clk 9} {
  set chain [chain_order [dict get $members $clock] $top_east $column_width]
  set chain [keep_synchronizers_together $chain]
  stitch $chain $index $buffer_master
}

# PARTITION CHAIN INPUTS
# buffer_ports passes over scan_in[0] to scan_in[7], which the SDC holds by case analysis, so
# each gets its port buffer here, in front of its partition's scan_in pin.
set core [$block getCoreArea]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  set chain_net [odb::dbNet_create $block "scan_chain${index}_in"]
  foreach iterm $loads {
    $iterm connect $chain_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 "scan_in\[$index\]: port buffer ahead of [llength $loads] pins"
}
