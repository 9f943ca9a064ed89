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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

# The one load of a net whose master matches, or the one that also has a given net on a pin.
proc load_of {net master {pin ""} {other ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $master [[$inst getMaster] getName]]} {
      continue
    }
    if {$pin ne "" && [[$inst findITerm $pin] getNet] ne $other} {
      continue
    }
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "ECO: [$net getName] has [llength $found] loads of $master"
  }
  return [lindex $found 0]
}

proc expect_pin {inst pin net} {
  if {[[$inst findITerm $pin] getNet] ne $net} {
    error "ECO: [$inst getName]/$pin is not on [$net getName]"
  }
}

# A load on the scan path only: an SI pin, or a buffer (also a hold buffer) that leads only to
# SI pins.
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

proc add_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# The place a new cell starts from, before legalization.
proc start_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::targets [list $x $y]
}

set new_insts {}
set touched {}
set targets {}

# ANCHORS
# The release's handshake, found from its registers. request and reg_ack keep their flops and
# gates, and the checks below stop the script where the netlist is not the one it was written for.
set acknowledge_flop [find_one {u_reg_port.u_acknowledge_sync.stage[1]} SDFH*]
set request_flop [find_one {u_reg_port.request$} SDFH*]
set ack_flop [find_one {u_reg_port.reg_ack$} SDFH*]
set core_sync_flop [find_one {u_core_reset_sync.stage[0]} DFFASRH*]
set acknowledge_low [pin_net $acknowledge_flop QN]
set request_low [pin_net $request_flop QN]
set ack_low [pin_net $ack_flop QN]
set register_clock [pin_net $ack_flop CLK]
set reset_net [pin_net $core_sync_flop RESETN]

set ack_inverter [load_of $ack_low INV*]
set ack_high [pin_net $ack_inverter Y]
set request_inverter [load_of $request_low INV*]
set request_high [pin_net $request_inverter Y]
set finish_gate [load_of $request_low NOR2* B $acknowledge_low]
set finish [pin_net $finish_gate Y]
set ack_next [driver [pin_net $ack_flop D]]
expect_pin $ack_next A1 $finish
set port_reset [pin_net $ack_next B]
set request_next [driver [pin_net $request_flop D]]
expect_pin $request_next A $acknowledge_low
set request_hold [driver [pin_net $request_next C]]
expect_pin $request_hold A2 $ack_low
expect_pin $request_hold B $request_high
puts "ECO: finish [$finish getName], port reset [$port_reset getName], rst_n [$reset_net getName]"

# CORE RESET ON THE REGISTER CLOCK
# Two flops with asynchronous reset from rst_n, D and SETN tied high, as in the release's reset
# synchronizers. The test-mode bypass is off, so the output is the second stage.
set stage0 [add_inst DFFASRHQNx1_ASAP7_75t_L {u_core_reset_reg_sync.stage\[0\]$_DFF_PN0_}]
set stage1 [add_inst DFFASRHQNx1_ASAP7_75t_L {u_core_reset_reg_sync.stage\[1\]$_DFF_PN0_}]
set tie_high [add_inst TIEHIx1_ASAP7_75t_L u_core_reset_reg_sync.tie_high]
set stage0_inverter [add_inst INVx1_ASAP7_75t_L u_core_reset_reg_sync.stage0_inverter]
set stage1_inverter [add_inst INVx1_ASAP7_75t_L u_core_reset_reg_sync.stage1_inverter]

set high [add_net u_core_reset_reg_sync.high]
set stage0_low [add_net u_core_reset_reg_sync.stage0_low]
set stage0_high [add_net {u_core_reset_reg_sync.stage\[0\]}]
set stage1_low [add_net u_core_reset_reg_sync.stage1_low]
set core_reset [add_net core_reset_reg_n]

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
join_pin $stage1_inverter A $stage1_low
join_pin $stage1_inverter Y $core_reset

# HANDSHAKE
# finish = request & acknowledge & !reg_ack, and reg_ack rises at finish only with the core out
# of reset. The request holds until reg_ack: its next state swaps the acknowledge and reg_ack
# between the two gates that make it.
set finish_enable [add_inst NAND2x1_ASAP7_75t_R u_reg_port.finish_enable]
set open_low [add_net u_reg_port.open_request_low]
join_pin $finish_enable A $request_high
join_pin $finish_enable B $ack_low
join_pin $finish_enable Y $open_low
join_pin $finish_gate A $open_low

set ack_enable [add_inst AND2x2_ASAP7_75t_R u_reg_port.ack_enable]
set ack_rise [add_net u_reg_port.ack_rise]
join_pin $ack_enable A $finish
join_pin $ack_enable B $core_reset
join_pin $ack_enable Y $ack_rise
join_pin $ack_next A1 $ack_rise

join_pin $request_next A $ack_low
join_pin $request_hold A2 $acknowledge_low

# READ DATA SHOWN
# Each bit of reg_rdata keeps its flop, inverter and output buffer. The inverter also feeds the
# flop's own hold input, so it stays on the flop. A new inverter takes the select of reg_ack
# between the flop and a held copy, which samples what the port shows, and drives the output
# buffer. The held flop follows its bit's flop in the scan chain.
set bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set data_flop [find_one "u_reg_port.reg_rdata\[$bit\]" SDFH*]
  set data_low [pin_net $data_flop QN]
  set inverter [load_of $data_low INV*]
  set scan_loads {}
  foreach iterm [$data_low getITerms] {
    if {[$iterm isInputSignal] && [scan_only $iterm]} {
      lappend scan_loads $iterm
    }
  }
  lappend bits [list $bit [lindex [$data_flop getLocation] 1] $data_flop $data_low $inverter $scan_loads]
}

# The select and reset nets are buffered for the lower and the upper sixteen bits.
set bits [lsort -integer -index 1 $bits]
foreach half {0 1} {
  set members [lrange $bits [expr {16 * $half}] [expr {16 * $half + 15}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set location [[lindex $member 2] getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set x [expr {$sum_x / 16}]
  set y [expr {$sum_y / 16}]
  foreach {name source} [list ack_high $ack_high ack_low $ack_low reset $port_reset] {
    set buffer [add_inst BUFx4_ASAP7_75t_R "u_reg_port.${name}_buffer$half"]
    set buffered($name,$half) [add_net "u_reg_port.${name}_$half"]
    join_pin $buffer A $source
    join_pin $buffer Y $buffered($name,$half)
    start_at $buffer $x $y
  }
  foreach member $members {
    set half_of([lindex $member 0]) $half
  }
}

foreach member $bits {
  lassign $member bit y data_flop data_low inverter scan_loads
  set half $half_of($bit)
  set held [add_inst SDFHx1_ASAP7_75t_L "u_reg_port.rdata_held\\\[$bit\\\]\$_SDFF_PN0_"]
  set select [add_inst AO22x1_ASAP7_75t_R "u_reg_port.rdata_select\\\[$bit\\\]"]
  set held_reset [add_inst AND2x2_ASAP7_75t_R "u_reg_port.rdata_held_reset\\\[$bit\\\]"]
  set shown_inverter [add_inst INVx1_ASAP7_75t_R "u_reg_port.rdata_shown_inverter\\\[$bit\\\]"]
  set kept [pin_net $inverter Y]
  set shown [add_net "u_reg_port.rdata_shown\\\[$bit\\\]"]
  set shown_low [add_net "u_reg_port.rdata_shown_low\\\[$bit\\\]"]
  set held_low [add_net "u_reg_port.rdata_held_low\\\[$bit\\\]"]
  set held_next [add_net "u_reg_port.rdata_held_next\\\[$bit\\\]"]

  # The old inverter's loads: the flop's next-state gate stays, the output buffer moves.
  set data_next [driver [pin_net $data_flop D]]
  set port_loads {}
  set hold_loads 0
  foreach iterm [$kept getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getInst] eq $data_next} {
      incr hold_loads
    } else {
      lappend port_loads $iterm
    }
  }
  if {$hold_loads != 1 || [llength $port_loads] != 1 || [llength [$kept getBTerms]] != 0} {
    error "ECO: [$kept getName] has $hold_loads hold loads, [llength $port_loads] other loads and [llength [$kept getBTerms]] ports"
  }

  # !shown = reg_ack ? !reg_rdata : !rdata_held
  join_pin $select A1 $buffered(ack_high,$half)
  join_pin $select A2 $data_low
  join_pin $select B1 $buffered(ack_low,$half)
  join_pin $select B2 $held_low
  join_pin $select Y $shown_low
  join_pin $shown_inverter A $shown_low
  join_pin $shown_inverter Y $shown
  foreach iterm $port_loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $shown
  }

  join_pin $held_reset A $shown
  join_pin $held_reset B $buffered(reset,$half)
  join_pin $held_reset Y $held_next

  join_pin $held CLK [pin_net $data_flop CLK]
  join_pin $held D $held_next
  join_pin $held SE [pin_net $data_flop SE]
  foreach iterm $scan_loads {
    puts "ECO: scan load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves behind [$held getName]"
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $held_low
  }
  join_pin $held SI $data_low
  join_pin $held QN $held_low

  set location [$data_flop getLocation]
  foreach inst [list $held $select $held_reset $shown_inverter] {
    start_at $inst [lindex $location 0] [lindex $location 1]
  }
}

set location [$ack_flop getLocation]
foreach inst [list $stage0 $stage1 $tie_high $stage0_inverter $stage1_inverter $finish_enable $ack_enable] {
  start_at $inst [lindex $location 0] [lindex $location 1]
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
puts "ECO: [llength $new_insts] cells added"

# PLACEMENT
# The new cells start on the cells they serve and are legalized with every other cell locked.
# Fill is taken out only within reach of those places, and the gaps are filled again after
# routing.
set reach [ord::microns_to_dbu 5.0]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach target $targets {
    if {abs([$box xMin] - [lindex $target 0]) < $reach && abs([$box yMin] - [lindex $target 1]) < $reach} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "ECO: removed $removed fill cells"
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
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength [lsort -unique $touched]] nets touched, $rerouted with wires taken up"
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
