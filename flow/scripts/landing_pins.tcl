# Partition supply pins only where the top lands, on each M5 strap inside its net's landing rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m5 [[ord::get_db_tech] findLayer M5]
set half_row [expr {round($::env(TOP_STRAP_WIDTH) * $dbu / 2.0)}]
foreach {net rows} [list VDD $::env(LANDING_ROWS_VDD) VSS $::env(LANDING_ROWS_VSS)] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set landings 0
  foreach strap $straps {
    lassign $strap west south east north
    foreach row $rows {
      set center [expr {round($row * $dbu)}]
      if {$center - $half_row >= $south && $center + $half_row <= $north} {
        odb::dbBox_create $bpin $m5 $west [expr {$center - $half_row}] $east [expr {$center + $half_row}]
        incr landings
      }
    }
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 941 "$net lands at $landings points"
}
