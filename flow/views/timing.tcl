set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# write_timing_model folds an input's driving cell into every arc of that input, the clock's
# included, and the next level adds its own drivers. The SDC is therefore read without
# set_driving_cell.
set source [open $::env(VIEW_SDC)]
set filtered $::env(VIEW_WORK)/${design}_${corner}_model.sdc
set constraints [open $filtered w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model holds the block's own clock latency, and the next level adds its source latency.
# write_timing_model ignores set_timing_derate. The next level derates the model's delay arcs
# with its own SDC, but the setup and hold arcs at the inputs carry no derate.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

# The SRAM has a typical view only, and the model takes no derate, so every figure behind an SRAM
# pin is an estimate. The library says so in its comment.
set model $::env(VIEW_DIR)/${design}_$corner.lib
set file [open $model]
set text [read $file]
close $file
regsub {comment\s*: "";} $text {comment : "Paths through fakeregfile_128x64 rest on its typical-only model and are estimates.";} text
set file [open $model w]
puts -nonewline $file $text
close $file
