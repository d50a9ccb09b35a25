# Shaping partition supply grid, M1 to M5
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, and M5 straps over the whole partition. The M5 straps are the
# partition's supply pins. The top lands on them only where its M8 straps cross them, with
# one via stack at each crossing, so those crossings are the landing points of the
# partition's own drop analysis.
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PARTITION_STRAP_WIDTH) -starts_with POWER \
  -spacing $::env(PARTITION_STRAP_SPACING) \
  -pitch $::env(PARTITION_STRAP_PITCH) -offset $::env(PARTITION_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins run across them on M4, every 0.768 um, so the M5 straps that
# pass over a column take each of them with a via.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
