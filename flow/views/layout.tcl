set design $::env(VIEW_DESIGN)
set output $::env(VIEW_DIR)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  utl::error FLW 920 "$::env(VIEW_DB) holds [$block getName], not $design"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $output/$design.lef

# NETLISTS
# Fill, tap and decap cells have supply pins only. The logical netlist leaves them out, and the
# physical one keeps them with every supply connection.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output/$design.v
write_verilog -include_pwr_gnd $output/${design}_physical.v

# PARASITICS
# The kit has one extraction model, so the slow, typical and fast files carry the same
# parasitics. They are extracted with the via resistances of the final report.
foreach script $::env(VIEW_RC) {
  source $script
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $output/${design}_slow.spef
foreach corner {typical fast} {
  file copy -force $output/${design}_slow.spef $output/${design}_$corner.spef
}
