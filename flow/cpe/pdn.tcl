# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# TOP GRID
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.50}
# The M6 straps keep the partitions' pitch and heights, so that in the channels they stand in line
# with the partitions' own straps and clear of every feedthrough pin, which is placed clear of
# those. At 4.32 um they crossed the M6 bus crossings in every channel. The offset is the
# partitions' first strap centre (origin 1.92 um, core margin 1.08 um, strap offset 0.513 um)
# less the top's core bottom (1.89 um).
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {1.623}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.48} -pitch {5.4} -offset {2.0}
# M8 and M9 carry no signals. With M8 pairs every 21.6 um the supply current ran up to 10.8 um
# along the thin M7 straps to each partition's M6 pins, and the drop reached 4.4% against 2%.
# Pairs every 5.4 um shorten that run to 2.7 um, and M9 takes its widest strap (2 um).
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {1.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {3.4} -pitch {10.8} -offset {4.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# The kit's V6 spacing rule wants a 78 nm cut pitch, wider than pdngen's default array.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
# The default V8 array breaks the GDS wire check, so the cuts are spread to 114 nm.
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The M7 straps of the top grid land on the M6 supply pins of each partition.
define_pdn_grid -macro -cells {cpe_bank} -halo {1 1 1 1} -voltage_domains {CORE} -name {partition}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078 0.078}
