# Usage: openroad -threads 4 -exit scripts/scan_out_buffers.tcl, with ECO_IN (the top's final
# database), ECO_VIEW (the partition's slow view) and ECO_OUT in the environment. It is not
# part of make.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_IN)
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(ECO_VIEW)
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# BUFFERS AT THE PINS
# insert_buffer appends a number to the names it is given, so the new cells are found by name
# against the list taken before.
set old {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] 1
}
foreach bank {0 1 2 3 4 5 6 7} {
  set iterm [[$block findInst u_bank$bank] findITerm scan_out]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name scan_out_buffer_$bank -net_name scan_out_pin_$bank
}
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $old [$inst getName]]} {
    lappend new $inst
    $inst setPlacementStatus PLACED
  }
}
if {[llength $new] != 8} {
  error "expected 8 new buffers, found [llength $new]"
}

# LEGALIZATION
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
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

# ROUTING
foreach inst $new {
  puts "SCAN OUT BUFFER [$inst getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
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
filler_placement $fill
global_connect
check_placement
write_db $::env(ECO_OUT)
