# Top supply grid: bump straps on M9, spreading straps on M8, stacks down to M5
# (the stacks into the partitions follow in landing_stacks.tcl)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Cell rails in the strips, and sparse M5 straps there for the top's own cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRIP_STRAP_WIDTH) -starts_with POWER \
  -spacing [expr {$::env(STRIP_STRAP_PITCH) / 2.0 - $::env(STRIP_STRAP_WIDTH)}] \
  -pitch $::env(STRIP_STRAP_PITCH) -offset [expr {$::env(STRIP_STRAP_PITCH) / 4.0}]

# M8 pairs across the die. Their phase puts a VDD strap and a VSS strap over every landing
# row of the partitions. A strap's offset is that of its centre from the core's edge.
set pitch $::env(TOP_STRAP_PITCH)
set width $::env(TOP_STRAP_WIDTH)
set first_vdd [expr {$::env(PARTITION_ROW_Y) + [lindex $::env(LANDING_ROWS_VDD) 0]}]
set offset [expr {fmod($first_vdd - $core_south, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $::env(TOP_STRAP_SPACING) -starts_with POWER \
  -pitch $pitch -offset $offset -extend_to_boundary

# Bumps stand on a square grid centred on the die, in whole columns of one net, VDD in the
# even columns from the west. Each column has a group of M9 straps under it, of its own net.
set bump_pitch $::env(BUMP_PITCH)
set die_width [expr {[$die dx] / double($dbu)}]
set columns [expr {int($die_width / $bump_pitch)}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set strap_width $::env(BUMP_STRAP_WIDTH)
set group [expr {($::env(BUMP_STRAPS) - 1) * $::env(BUMP_STRAP_PITCH)}]
for {set strap 0} {$strap < $::env(BUMP_STRAPS)} {incr strap} {
  set center [expr {$first_column - $group / 2.0 + $strap * $::env(BUMP_STRAP_PITCH)}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -starts_with POWER \
    -spacing [expr {$bump_pitch - $strap_width}] -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$center - $core_west}]
}

# The deck wants more room between the cuts of V7 and V8 than the default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
