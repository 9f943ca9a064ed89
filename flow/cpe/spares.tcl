# SPARE GROUPS
# Label, cells served, clusters and clock. Only flops keep their module's name after synthesis,
# so each group is found by its registers.
set spare_groups [list \
  [list regs [by_name {u_regs.*}] 2 clk] \
  [list reg_port [by_name {u_reg_port.*}] 1 reg_clk] \
  [list issue [by_name {u_issue.*}] 3 clk] \
  [list return [by_name {u_return.*}] 1 clk] \
  [list window [by_name {u_window.* u_dispatch.* u_outcomes.* u_prefetch_credit.*}] 1 clk] \
  [list ingress [by_name {u_rx_ingress.* u_db_ingress.* u_merge.* u_qh_fifo.*}] 1 clk]]

# NORTH CHANNEL
# One cluster above each partition, among the channel's registers and repeaters over it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_bank"} {
    lappend partitions [list [$inst getName] [$inst getBBox]]
  }
}
set channel_bottom [tcl::mathfunc::max {*}[lmap entry $partitions {[lindex $entry 1] yMax}]]
foreach entry [lsort -dictionary -index 0 $partitions] {
  lassign $entry name box
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {[$inst getPlacementStatus] eq "PLACED" && [$cell yMin] >= $channel_bottom && $x >= [$box xMin] && $x < [$box xMax]} {
      lappend cells $inst
    }
  }
  lappend spare_groups [list channel_[string range $name end end] $cells 1 clk]
}

# The west and south edges hold the port buffers, and the north edge the qh and clk pins.
set spare_clearance {6.5 6.5 1.0 1.0}

# A cluster goes to the least filled 4.32 um bin within 8 um of its target.
set spare_bin 4.32
set spare_search_radius 8.0
