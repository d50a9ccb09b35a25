# Clock trunk from the port to the partitions' root gates
#
# The trunk runs from the clock port along the lowest rows of the north strip to the middle of
# the die, then splits three times into equal branches, one to each partition's root gate.
# Its repeaters stand at most CLOCK_TRUNK_SPACING apart and are held against later repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]
set ::trunk_cells {}

# One repeater at x y on net; returns the net that it drives.
proc repeater {net x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Repeaters evenly from x_from to x_to, the last one at x_to
proc branch {net x_from x_to y spacing name} {
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / double($spacing))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
    set net [repeater $net $x $y ${name}_$step]
  }
  return $net
}

set gates [partition_roots]
if {[llength $gates] != 8} {
  utl::error FLW 962 "the trunk is drawn for 8 partitions, not [llength $gates]"
}
lassign [[lindex $gates 0 1] getLocation] gate_x gate_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {$gate_y + 4 * $row_height}]

# port to the middle
set port_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set middle [expr {([lindex $gates 3 0] + [lindex $gates 4 0]) / 2}]
set net [repeater $port_net [expr {[$core xMin] + [$trunk_master getWidth]}] $trunk_y clock_trunk_0]
set net [branch $net [expr {[$core xMin] + [$trunk_master getWidth]}] $middle $trunk_y $spacing clock_trunk]

# three levels of equal branches
set nodes [list [list $middle $net]]
foreach level {1 2 3} {
  set size [expr {8 >> $level}]
  set next {}
  for {set group 0} {$group < 8 / $size} {incr group} {
    set members [lrange $gates [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
    }
    set x [expr {$x / $size}]
    lassign [lindex $nodes [expr {$group / 2}]] parent_x parent_net
    lappend next [list $x [branch $parent_net $parent_x $x $trunk_y $spacing clock_trunk_${level}_$group]]
  }
  set nodes $next
}
foreach node $nodes gate $gates {
  [[lindex $gate 1] findITerm CLK] connect [lindex $node 1]
}
utl::info FLW 963 "clock trunk of [llength $::trunk_cells] repeaters to [llength $gates] partition root gates"
detailed_placement

foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# The trunk is routed on the upper layers with the spacing that the tree builder gives its
# root nets. It keeps the default width, because the router tapered every segment of a
# double-width trunk to the default width, which left it 100 ps slower than estimated.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -spacing *2
foreach inst $::trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
