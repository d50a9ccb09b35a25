# Partitions in one row, west to east in index order
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 951 "partition [$inst getName] names no index"
    }
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# The row is centred on the die. Partition 2k and 2k + 1 then sit under block slot k of the
# north and south pins, which are in block order from the west.
set width [expr {[[[lindex $partitions 0 1] getMaster] getWidth] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)
set count [llength $partitions]
set row_width [expr {$count * $width + ($count - 1) * $channel}]
set west [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - $row_width / 2.0}]
foreach partition $partitions {
  lassign $partition index inst
  set x [expr {$west + $index * ($width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $::env(PARTITION_ROW_Y)] -orientation R0
  $inst setPlacementStatus FIRM
}
