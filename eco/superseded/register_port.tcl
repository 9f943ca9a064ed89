# Usage: openroad -exit flow/eco/register_port.tcl, with ECO_IN (the top's final database) and
# ECO_OUT (the filled database to write) in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_IN)
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
set block [ord::get_db_block]

# Routing is tracked from here, so that every net whose pins change is routed again.
global_route -start_incremental

# Names in the database escape their brackets, and tie cells carry their flop's name with a
# suffix, so a register is found by its plain name and its master.
proc find_one {name master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first $name $plain] == 0 && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $name ($master) matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# A port's net, or the net after its input buffer where the flow added one.
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# ANCHORS
# The new cells hang on nets of the release's own cells, found by the registers they serve.
set acknowledge_flop [find_one {u_reg_port.u_acknowledge_sync.stage[1]} SDFH*]
set core_sync_flop [find_one {u_core_reset_sync.stage[0]} DFFASRH*]
set acknowledge_low [pin_net $acknowledge_flop QN]
set register_clock [pin_net $acknowledge_flop CLK]
set reset_net [pin_net $core_sync_flop RESETN]
set test_mode_net [input_net test_mode]
puts "ECO: acknowledge [$acknowledge_low getName], clock [$register_clock getName], reset [$reset_net getName], test mode [$test_mode_net getName]"

# LOADS OF THE SYNCHRONIZED ACKNOWLEDGE
# QN of the synchronizer's last stage carries the inverted acknowledge. Every functional load
# moves to the gated copy. The scan path to the next flop stays, also through hold buffers.
proc scan_only {iterm} {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
          return 0
        }
      }
    }
  }
  return 1
}

set moved {}
foreach iterm [$acknowledge_low getITerms] {
  if {[$iterm isInputSignal] && ![scan_only $iterm]} {
    lappend moved $iterm
  }
}
if {[llength $moved] == 0} {
  error "ECO: no functional load on [$acknowledge_low getName]"
}

# NEW CELLS
# The synchronizer mirrors the release's register-port reset synchronizer: two flops with
# asynchronous reset, D and SETN tied high, and the test-mode bypass NAND2 and OA21, here as
# OAI21 because the gate needs the inverted output.
proc add_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set stage0 [add_inst DFFASRHQNx1_ASAP7_75t_L {u_core_reset_reg_sync.stage\[0\]$_DFF_PN0_}]
set stage1 [add_inst DFFASRHQNx1_ASAP7_75t_L {u_core_reset_reg_sync.stage\[1\]$_DFF_PN0_}]
set tie_high [add_inst TIEHIx1_ASAP7_75t_L u_core_reset_reg_sync.tie_high]
set stage0_inverter [add_inst INVx1_ASAP7_75t_L u_core_reset_reg_sync.stage0_inverter]
set test_mode_inverter [add_inst INVx1_ASAP7_75t_L u_core_reset_reg_sync.test_mode_inverter]
set bypass_nand [add_inst NAND2x1_ASAP7_75t_L u_core_reset_reg_sync.bypass_nand]
set bypass_gate [add_inst OAI21x1_ASAP7_75t_L u_core_reset_reg_sync.bypass_gate]
set acknowledge_gate [add_inst OR2x2_ASAP7_75t_L u_reg_port.acknowledge_seen_gate]
set new_insts [list $stage0 $stage1 $tie_high $stage0_inverter $test_mode_inverter $bypass_nand \
  $bypass_gate $acknowledge_gate]

set high [add_net u_core_reset_reg_sync.high]
set stage0_low [add_net u_core_reset_reg_sync.stage0_low]
set stage0_high [add_net {u_core_reset_reg_sync.stage\[0\]}]
set stage1_low [add_net u_core_reset_reg_sync.stage1_low]
set test_mode_low [add_net u_core_reset_reg_sync.test_mode_low]
set bypass_low [add_net u_core_reset_reg_sync.bypass_low]
set core_in_reset [add_net u_core_reset_reg_sync.core_in_reset]
set acknowledge_seen_low [add_net u_reg_port.acknowledge_seen_low]

# SYNCHRONIZER
join_pin $tie_high H $high
foreach flop [list $stage0 $stage1] {
  join_pin $flop CLK $register_clock
  join_pin $flop RESETN $reset_net
  join_pin $flop SETN $high
}
join_pin $stage0 D $high
join_pin $stage0 QN $stage0_low
join_pin $stage0_inverter A $stage0_low
join_pin $stage0_inverter Y $stage0_high
join_pin $stage1 D $stage0_high
join_pin $stage1 QN $stage1_low

# TEST-MODE BYPASS
# core_in_reset = !(test_mode ? rst_n : stage[1])
join_pin $test_mode_inverter A $test_mode_net
join_pin $test_mode_inverter Y $test_mode_low
join_pin $bypass_nand A $test_mode_low
join_pin $bypass_nand B $stage1_low
join_pin $bypass_nand Y $bypass_low
join_pin $bypass_gate A1 $test_mode_low
join_pin $bypass_gate A2 $reset_net
join_pin $bypass_gate B $bypass_low
join_pin $bypass_gate Y $core_in_reset

# GATED ACKNOWLEDGE
join_pin $acknowledge_gate A $acknowledge_low
join_pin $acknowledge_gate B $core_in_reset
join_pin $acknowledge_gate Y $acknowledge_seen_low
foreach iterm $moved {
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to [$acknowledge_seen_low getName]"
  $iterm disconnect
  $iterm connect $acknowledge_seen_low
}

# POWER
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# PLACEMENT
# The new cells start on the acknowledge flop and are legalized with every other cell locked.
# Fill is taken out only within reach of that place, and the gaps are filled again after routing.
set anchor [$acknowledge_flop getLocation]
set reach [ord::microns_to_dbu 6.0]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - [lindex $anchor 0]) < $reach && abs([$box yMin] - [lindex $anchor 1]) < $reach} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO: removed $removed fill cells"
foreach inst $new_insts {
  $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $new_insts {
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ROUTING
# Every old net whose pins changed loses its wires, so that the router takes it up again.
set touched [list $acknowledge_low $register_clock $reset_net $test_mode_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -verbose 1

# FILL
set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILL_ $fill
global_connect
check_placement
write_db $::env(ECO_OUT)
