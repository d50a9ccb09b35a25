# Top registers on the trunk's taps
#
# Each partition's branch of the trunk ends in a tap beside its root gate. A tap repeater there
# drives the top's registers nearest to that partition, so a path between the top and a
# partition shares its clock up to the tap and gets the pessimism of the common trunk back.
# The tree builder then builds a tree below each tap and below every clock gate on it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]

# Nets behind clock gates below a clock net
proc gated_nets_below {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets [$output getName] {*}[gated_nets_below $output]
      }
    }
  }
  return $nets
}

# taps, west to east
set taps {}
foreach root [partition_roots] {
  lassign $root pin_x gate
  lappend taps [list $pin_x [[$gate findITerm CLK] getNet]]
}

set tap_nets {}
set tap_x {}
foreach tap $taps {
  lassign $tap x branch
  set index [llength $tap_nets]
  lassign [[driver_of $branch] getLocation] repeater_x repeater_y
  set inst [odb::dbInst_create $block $tap_master clock_tap_$index]
  $inst setLocation [expr {$x + round(5 * $dbu)}] $repeater_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tap_${index}_net]
  $net setSigType CLOCK
  unset_dont_touch [get_nets [$branch getName]]
  [$inst findITerm A] connect $branch
  set_dont_touch [get_nets [$branch getName]]
  [$inst findITerm Y] connect $net
  lappend tap_nets $net
  lappend tap_x $x
}

# Every sink of the port's net goes to the tap nearest it along the die.
set port_net [[$block findBTerm core_clk] getNet]
set moved 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_trunk_0" || ![$iterm isInputSignal]} {
    continue
  }
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set nearest 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $nearest] - $x)} {
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
  incr moved
}
utl::info FLW 970 "$moved clock sinks moved to [llength $tap_nets] trunk taps"

set_dont_touch [get_cells clock_tap_*]

# Trees below the clock gates first, then the flow's tree builder run on the tap nets and the
# tck net. Given the gated nets and the tap nets in one list, the tree builder stopped with
# CTS-0056, and a gated net left out of both gets no tree at all.
set gated_nets {}
foreach net [list {*}$tap_nets [[$block findBTerm tck] getNet]] {
  lappend gated_nets {*}[gated_nets_below $net]
}
utl::info FLW 971 "[llength $gated_nets] gated clock nets below the taps and tck"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lsort -unique $gated_nets]

set tree_nets {}
foreach net [list {*}$tap_nets [[$block findBTerm tck] getNet]] {
  lappend tree_nets [$net getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
