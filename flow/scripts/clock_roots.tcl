# Partitions' root clock gates, shared by the top's clock scripts

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# x of each partition's clock pin, the gate that drives it, and the partition, west to east
proc partition_roots {} {
  set roots {}
  foreach partition [[ord::get_db_block] getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set clock_pin [$partition findITerm core_clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lappend roots [list $pin_x [driver_of [$clock_pin getNet]] $partition]
  }
  return [lsort -integer -index 0 $roots]
}
