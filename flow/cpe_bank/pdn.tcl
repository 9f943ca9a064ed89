# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 is the top layer of the partition, so its straps are the supply pins that the top's M7
# straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(BANK_M5_STRAP_WIDTH) -spacing $::env(BANK_M5_STRAP_SPACING) \
  -pitch $::env(BANK_M5_STRAP_PITCH) -offset $::env(BANK_M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(BANK_M6_STRAP_WIDTH) -spacing $::env(BANK_M6_STRAP_SPACING) \
  -pitch $::env(BANK_M6_STRAP_PITCH) -offset $::env(BANK_M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM rails are horizontal on M4. M5 straps at a third of the core pitch cross all of them
# and rise to the M6 straps, which carry the 1.5 mW of each SRAM within the drop budget.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
