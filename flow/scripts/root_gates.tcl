# Partition root gates beside their clock pins, off the tree builder's net
#
# Balanced against the partitions' insertion delay, the tree builder put 35 buffers in series
# ahead of every top register and clocked them 1.2 ns late at SS. The root gates therefore
# leave its net here, and clock_trunk.tcl drives them from a trunk of their own once the
# tree is built. Each gate and the register that drives its enable, with any buffers between
# them, are placed at the partition's clock pin, in the lowest rows of the north strip.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The cells that drive a gate's enable: its driver, and if that is logic, the registers behind
# it, each with the buffers and inverters that placement's repair put between them
proc enable_cells {gate} {
  set cells {}
  set driver [driver_of [[$gate findITerm ENA] getNet]]
  if {$driver eq ""} {
    return $cells
  }
  lappend cells $driver
  if {[[$driver getMaster] isSequential]} {
    return $cells
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set cell [driver_of [$iterm getNet]]
    while {$cell ne "" && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      lappend chain $cell
      set cell [driver_of [[$cell findITerm A] getNet]]
    }
    if {$cell ne "" && [[$cell getMaster] isSequential]} {
      lappend cells {*}$chain $cell
    }
  }
  return $cells
}

set root_gates {}
foreach root [partition_roots] {
  lassign $root pin_x gate partition
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 960 "[$partition getName] is not clocked by a clock gate"
  }

  set row_y ""
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [[$partition getBBox] yMax] && [$bounds xMin] <= $pin_x && [$bounds xMax] >= $pin_x &&
        ($row_y eq "" || [$bounds yMin] < $row_y)} {
      set row_y [$bounds yMin]
    }
  }
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $row_y
  $gate setPlacementStatus PLACED

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row [expr {$row_y + $row_height}]
  foreach cell [enable_cells $gate] {
    $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $row
    $cell setPlacementStatus PLACED
    set row [expr {$row + $row_height}]
  }

  [$gate findITerm CLK] disconnect
  lappend root_gates [$gate getName]
}
utl::info FLW 961 "[llength $root_gates] partition root gates placed at their clock pins and held for the trunk"
