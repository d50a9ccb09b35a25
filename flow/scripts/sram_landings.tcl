# SRAM supply landings
#
# The SRAMs' M4 supply pins are 0.096 um tall, an even multiple of M4's minimum width, which
# the deck's M4.W.3 forbids, and the kit has no SRAM layout, so the via's own M4 shape is the
# only metal there. We redraw each landing 0.072 um tall inside its pin with one cut bar.
# A strap that straddles an SRAM's edge lands on the pin's end, 0.024 um from the routed
# signal pins beside it (M4.S.2), so those partial landings are removed. Each pin keeps its
# landings under the straps that cross it whole.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set v4 [$tech findLayer V4]
set strap [expr {round($::env(PARTITION_STRAP_WIDTH) * [$block getDefUnits])}]
set m4_width [$m4 getWidth]
set half_strap [expr {$strap / 2}]
set half_landing [expr {3 * $m4_width / 2}]
set half_cut [expr {$m4_width / 2}]

set via [odb::dbVia_create $block sram_landing_m4_m5]
odb::dbBox_create $via $m4 -$half_strap -$half_landing $half_strap $half_landing
odb::dbBox_create $via $v4 -$half_strap -$half_cut $half_strap $half_cut
odb::dbBox_create $via $m5 -$half_strap -$half_landing $half_strap $half_landing

# SRAM outlines
set outlines {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_sram {x y outlines} {
  foreach outline $outlines {
    lassign $outline west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      return 1
    }
  }
  return 0
}

set redrawn 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set old [$sbox getBlockVia]
      if {$old eq "NULL" || $old eq $via} continue
      if {[$old getBottomLayer] ne $m4 || [$old getTopLayer] ne $m5} continue
      lassign [$sbox getViaXY] x y
      if {![inside_sram $x $y $outlines]} continue
      set type [$sbox getWireShapeType]
      if {[$sbox getDX] == $strap} {
        odb::dbSBox_create $swire $via $x $y $type
        incr redrawn
      } else {
        incr removed
      }
      odb::dbSBox_destroy $sbox
    }
  }
}
puts "SRAM supply landings: $redrawn redrawn 0.072 um tall, $removed partial ones removed"
if {$redrawn == 0} {
  error "no SRAM supply landing found"
}
