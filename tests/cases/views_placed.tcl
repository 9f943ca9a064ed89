foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(CASE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Placement parasitics stand in for extraction, and both sides of the check read the same file.
estimate_parasitics -placement -spef_file $::env(CASE_VIEWS)/cpe_bank_slow.spef

# Tap cells have supply pins only and stay out of the netlist.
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
write_verilog -remove_cells $physical_only $::env(CASE_VIEWS)/cpe_bank.v
