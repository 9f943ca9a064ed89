set corner $::env(ABSTRACT_CORNER)
set output $::env(ABSTRACT_DIR)

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(PARTITION_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# write_timing_model folds an input's driving cell into every arc of that input, clock
# included, and the top adds its own drivers. The partition's SDC is read without them.
set source [open $::env(PARTITION_SDC)]
set constraints [open $output/cpe_bank_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $output/cpe_bank_$corner.sdc

# PARASITICS
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# VIEWS
# The model holds the partition's own clock latency, not the source latency of the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cpe_bank_$corner $output/cpe_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/cpe_bank.lef
}
