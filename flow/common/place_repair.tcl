# Usage: openroad -exit flow/common/place_repair.tcl with PLACE_DB, PLACE_SDC, PLACE_OUT and
# optionally PLACE_LIBS (extra slow-corner Liberty, such as a partition view) in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(PLACE_LIBS)]} {
  foreach file $::env(PLACE_LIBS) {
    read_liberty $file
  }
}

# DESIGN
read_db $::env(PLACE_DB)
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# REPAIR
# The flow repairs timing only after the clock tree; this stage gives the
# placed figure that the plan's budgets are judged by.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap} -digits 1
write_db $::env(PLACE_OUT)
