set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on this platform, and odb swaps masters only between equal pin lists, so
# each DFFHQN flop is rebuilt as the SDFH flop of the same drive and threshold under its own
# name. Both give the inverse of the captured data on QN, so the logic is unchanged. Flops with
# an asynchronous reset (the reset synchronizers) have no scan twin and are left alone. The SE
# pins stay open until the chains are stitched after global placement, because one scan enable
# net of 5,000 pins made routability-driven placement revert to an unspread iteration, and the
# resizer inside timing-driven placement stopped on it (RSZ-2008).
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [string map {DFFHQN SDFH} $master_name]] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
utl::info FLW 920 "$swapped flops replaced by scan flops"
