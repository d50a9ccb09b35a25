# Via stacks from the M8 straps down to each partition's landing points
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Each stack fills its landing point, the partition's M5 strap under an M8 strap, with a cut
# every 0.1 um on V5, V6 and V7 and an M6 and an M7 pad of the same size. The pads are only
# as wide as the M5 strap, so M7 tracks pass between the stacks of a row.
set cut_pitch [expr {round(0.1 * $dbu)}]
set margin [expr {round(0.04 * $dbu)}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set vias [list [$tech findVia VIA56] [$tech findVia VIA67] [$tech findVia VIA78]]

# The deck allows M6 no wider than 0.64 um across its direction, so the M6 pad under a 1.5 um
# strap is split into bars of at most 0.6 um, 0.3 um apart, and the cuts stand on the bars.
set bar_limit [expr {round(0.6 * $dbu)}]
set bar_gap [expr {round(0.3 * $dbu)}]

proc m6_bars {low high limit gap} {
  set count [expr {int(ceil(double($high - $low + $gap) / ($limit + $gap)))}]
  set height [expr {($high - $low - ($count - 1) * $gap) / $count}]
  set bars {}
  for {set index 0} {$index < $count} {incr index} {
    set bottom [expr {$low + $index * ($height + $gap)}]
    lappend bars [list $bottom [expr {$bottom + $height}]]
  }
  return $bars
}

proc cut_centers {low high pitch margin} {
  set span [expr {$high - $low - 2 * $margin}]
  set count [expr {$span / $pitch + 1}]
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [expr {$first + $index * $pitch}]
  }
  return $centers
}

# M8 straps of each net, to see that every landing point lies under one of its own net
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        dict lappend straps [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set stacks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer box
      if {[$pin_layer getName] ne "M5"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set covered 0
      foreach strap [dict get $straps [$net getName]] {
        lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
        if {$strap_x1 < $x2 && $x1 < $strap_x2 && $strap_y1 <= $y1 && $y2 <= $strap_y2} {
          set covered 1
        }
      }
      if {!$covered} {
        utl::error FLW 962 "landing point of [$inst getName]/[$net getName] at ([expr {$x1 / double($dbu)}],\
          [expr {$y1 / double($dbu)}]) is under no M8 strap of its net"
      }
      odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y2 STRIPE
      foreach bar [m6_bars $y1 $y2 $bar_limit $bar_gap] {
        lassign $bar bar_y1 bar_y2
        odb::dbSBox_create $swire $m6 $x1 $bar_y1 $x2 $bar_y2 STRIPE
        foreach x [cut_centers $x1 $x2 $cut_pitch $margin] {
          foreach y [cut_centers $bar_y1 $bar_y2 $cut_pitch $margin] {
            foreach via $vias {
              odb::dbSBox_create $swire $via $x $y STRIPE
            }
          }
        }
      }
      incr stacks
    }
  }
}
utl::info FLW 961 "$stacks via stacks to the partitions"

# The M8 straps run to the die's edge so that none stops short of a landing row, and pdngen makes
# pins of their ends. The top's supply enters at the bumps alone, so those pins go.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}
