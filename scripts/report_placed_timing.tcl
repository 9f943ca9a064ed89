# Usage: openroad -exit scripts/report_placed_timing.tcl with TIMING_DB, TIMING_SDC and
# optionally TIMING_LIBS (extra Liberty files for the slow corner) in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(TIMING_LIBS)]} {
  foreach file $::env(TIMING_LIBS) {
    read_liberty $file
  }
}

# DESIGN AND PARASITICS
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap} -digits 1
