set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)

# The sequential libraries are read as copies without the clock gates' condition on their clock
# arcs, because OpenSTA disables those arcs with scan_en at 1 and the mean arrival in shift mode
# would then leave out every register behind a clock gate.
source scripts/clock_gate_library.tcl
foreach library $::env(VIEW_LIBS) {
  if {[string match */asap7sc7p5t_SEQ_* $library]} {
    set library [clock_gate_library VIEW $library $::env(VIEW_WORK)/libraries]
  }
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# MODE CONSTRAINTS
# The port budgets are set against the mean clock arrival at the port registers, which the SDC
# finds with a helper of the sign-off installation. Written back out, each budget names its
# reference register, so the file reads without that helper.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEW_DIR)/${design}_$mode.sdc
