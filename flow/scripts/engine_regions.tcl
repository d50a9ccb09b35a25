# Engine regions: each engine's logic stays beside the pins of its own SRAM column
#
# An SRAM column blocks M2 to M4, so a net that crosses one detours around its end. Left to
# itself the placer puts some of an engine's logic on the far side of a column pair (one
# SRAM address net then took 360 ps). Each engine gets a region from the back edge of its
# column to the middle of the logic strip on its pin side. The placer closes a region to
# every other cell, so eight rows along the north and south edges stay outside the regions
# for the partition's own logic (about 250 um2), and the regions hold only for global
# placement (engine_regions_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc engine_index {name} {
  if {[regexp {^g_engine\\?\[(\d+)\\?\]\.} $name -> engine]} {
    return $engine
  }
  return ""
}

# SRAM columns: extent and the side that the pins face
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set engine [engine_index [$inst getName]]
  set box [$inst getBBox]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  dict set columns $engine [list [$box xMin] [$box xMax] $side]
}

# Each region reaches from the column's back edge to the middle of the gap before the next
# column on its pin side, or to the core's edge.
set regions [dict create]
dict for {engine column} $columns {
  lassign $column west east side
  if {$side eq "west"} {
    set edge [$core xMin]
    dict for {other neighbour} $columns {
      set neighbour_east [lindex $neighbour 1]
      if {$neighbour_east <= $west} {
        set edge [expr {max($edge, ($neighbour_east + $west) / 2)}]
      }
    }
    dict set regions $engine [list $edge $east]
  } else {
    set edge [$core xMax]
    dict for {other neighbour} $columns {
      set neighbour_west [lindex $neighbour 0]
      if {$neighbour_west >= $east} {
        set edge [expr {min($edge, ($east + $neighbour_west) / 2)}]
      }
    }
    dict set regions $engine [list $west $edge]
  }
}

# Members: the cells that keep their engine's name, then by rounds every cell whose nets
# lead to one engine alone. Nets of more than 16 pins (clock, scan enable, broadcasts) cast
# no vote, and cells that serve several engines stay outside the regions.
set label [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set label [$inst getName] [engine_index [$inst getName]]
}

proc neighbour_votes {inst label} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
      continue
    }
    foreach other $iterms {
      set name [[$other getInst] getName]
      if {[dict exists $label $name] && [dict get $label $name] ne ""} {
        dict incr votes [dict get $label $name]
      }
    }
  }
  return $votes
}

for {set round 0} {$round < 8} {incr round} {
  set added [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $label $name] || [dict get $label $name] ne ""} {
      continue
    }
    set votes [neighbour_votes $inst $label]
    if {[dict size $votes] == 1} {
      dict set added $name [lindex [dict keys $votes] 0]
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  set label [dict merge $label $added]
}

set members [dict create]
set free_area 0
dict for {name engine} $label {
  if {$engine ne ""} {
    dict lappend members $engine $name
  } else {
    set master [[$block findInst $name] getMaster]
    if {![string match TAP* [$master getName]]} {
      set free_area [expr {$free_area + [$master getWidth] * [$master getHeight]}]
    }
  }
}
utl::info FLW 914 "cells of no engine: [format %.0f [expr {$free_area / double($dbu) / $dbu}]] um2"

dict for {engine span} $regions {
  lassign $span west east
  set region [odb::dbRegion_create $block engine_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {[$core yMin] + $band}] $east [expr {[$core yMax] - $band}]
  set group [odb::dbGroup_create $region engine_$engine]
  foreach name [dict get $members $engine] {
    $group addInst [$block findInst $name]
  }
  utl::info FLW 915 "engine $engine: [llength [dict get $members $engine]] cells from\
    [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
}
