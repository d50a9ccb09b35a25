# Clock trunk from the port to the partitions' root gates
#
# The trunk runs from the clock port along the lowest rows of the north strip to the middle of
# the die, then splits three times into equal branches, one to each partition's root gate.
# Its repeaters stand at most CLOCK_TRUNK_SPACING apart and are held against later repair. Each
# branch starts with a repeater of its own at the split, so that no repeater drives two runs.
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

# Repeaters from x_from towards x_to, the first at x_from and the rest evenly at most spacing
# apart; the last run ends at x_to with no repeater, on the next level's first repeaters or on
# a root gate and its tap
proc branch {net x_from x_to y spacing name} {
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / double($spacing))))}]
  for {set step 0} {$step < $steps} {incr step} {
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
set net [branch $port_net [expr {[$core xMin] + [$trunk_master getWidth]}] $middle $trunk_y $spacing clock_trunk]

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

# Each trunk net's run along the strip is drawn here, before global routing, as a fixed wire of
# CLOCK_TRUNK_WIDTH on CLOCK_TRUNK_LAYER, kept three times the layer's spacing from its neighbours;
# the router then only joins the repeaters' pins to it. Sign-off's extraction reads every wire
# at its layer's default width, so the trunk is drawn at that width and repeated for it: runs
# drawn at 0.16 um read three times as resistive there as in the flow's extraction. Each of the
# four levels (port to middle, then the three splits) has a track of its own, since a branch
# runs back along its parent's span. The repeaters are then held where they stand, so that the
# runs keep meeting their pins.
set run_layer [[ord::get_db_tech] findLayer $::env(CLOCK_TRUNK_LAYER)]
set run_width [expr {round($::env(CLOCK_TRUNK_WIDTH) * $dbu)}]
set run_ndr [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $run_ndr $layer]
  if {$layer eq $run_layer} {
    $layer_rule setWidth $run_width
    $layer_rule setSpacing [expr {max([$layer getSpacing $run_width], 3 * [$layer getSpacing])}]
  } else {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}
set run_rule [$run_ndr getLayerRule $run_layer]
set run_pitch [expr {$run_width + [$run_rule getSpacing]}]

# tracks of the run layer, the first one CLOCK_TRUNK_RISE above the repeaters' row
set grid [$block findTrackGrid $run_layer]
set rise [expr {$trunk_y + round($::env(CLOCK_TRUNK_RISE) * $dbu)}]
set track_ys [lsort -integer [$grid getGridY]]
set first [lsearch -bisect -integer $track_ys $rise]
incr first
set track_step [$run_layer getPitchY]
set level_tracks {}
foreach level {0 1 2 3} {
  set index [expr {$first + $level * int(ceil(double($run_pitch) / $track_step))}]
  lappend level_tracks [lindex $track_ys $index]
}

# Sign-off's extraction gives each drawn segment one resistor, with the segment's capacitance
# at its two ends and most of it at the far one. A run drawn as one segment then read 3 to 6 ps
# slower a stage than the distributed line that the flow's extraction gives, so each run is
# drawn in pieces of at most CLOCK_TRUNK_SEGMENT.
set piece [expr {round($::env(CLOCK_TRUNK_SEGMENT) * $dbu)}]
set end_gap [expr {round(2 * $dbu)}]
set drawn 0
foreach inst $::trunk_cells {
  set net [[$inst findITerm Y] getNet]
  $net setNonDefaultRule $run_ndr
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set level [expr {[regexp {^clock_trunk_(\d)_} [$inst getName] -> found] ? $found : 0}]
  set x_from [expr {[tcl::mathfunc::min {*}$xs] + $end_gap}]
  set x_to [expr {[tcl::mathfunc::max {*}$xs] - $end_gap}]
  if {$x_to - $x_from < 4 * $end_gap} {
    continue
  }
  set run_y [lindex $level_tracks $level]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $run_layer FIXED $run_rule
  set pieces [expr {int(ceil(double($x_to - $x_from) / $piece))}]
  for {set index 0} {$index <= $pieces} {incr index} {
    $encoder addPoint [expr {$x_from + ($x_to - $x_from) * $index / $pieces}] $run_y
  }
  $encoder end
  incr drawn
}
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}
utl::info FLW 964 "$drawn trunk runs drawn on $::env(CLOCK_TRUNK_LAYER) at [expr {double($run_width) / $dbu}] um"
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
