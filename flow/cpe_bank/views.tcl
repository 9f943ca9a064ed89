set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DIR)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# write_timing_model folds an input's driving cell into every arc of that input, the clock's
# included, and the top adds its own drivers. The SDC is therefore read without set_driving_cell.
set source [open $::env(VIEW_SDC)]
set constraints [open $output/cpe_bank_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $output/cpe_bank_view.sdc
set_propagated_clock [all_clocks]

# VIEWS
# The model holds the partition's own clock latency, and the top adds its trunk to it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cpe_bank_$corner $output/cpe_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/cpe_bank.lef
}
