# Shaping partition SRAM columns, one an engine
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# group the SRAMs by engine
set engines [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> engine]} {
    utl::error FLW 911 "SRAM [$inst getName] names no engine index"
  }
  dict lappend engines $engine $inst
}
set engine_count [dict size $engines]

# Order each column north to south as the matcher reads it: the root table, then the
# level-2 exact table, then the level-2 bounded table.
proc column_rank {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    return 0
  } elseif {[regexp -nocase {exact|sram_a\M} $name]} {
    return 1
  } elseif {[regexp -nocase {bounded|sram_b\M} $name]} {
    return 2
  }
  utl::error FLW 912 "SRAM $name is neither the root, the exact nor the bounded table"
}

set column_width 0.0
# The lowest read-data pin of an SRAM lies at its bottom edge, too near an SRAM below it for
# the router. A row's height between the SRAMs of a column gives it room.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set gap $row_height
# Between the root table and the level-2 tables a corridor of PARTITION_CORRIDOR_ROWS rows
# crosses every column at mid-height. M2 to M4 are blocked over an SRAM and the partition
# routes no higher than M5, whose tracks run north to south, so without it every east-west
# net between two engines' strips went round the end of a column pair.
set corridor [expr {$::env(PARTITION_CORRIDOR_ROWS) * $row_height}]
set column_height [expr {$corridor - 2 * $gap}]
foreach inst [dict get $engines [lindex [dict keys $engines] 0]] {
  set master [$inst getMaster]
  set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
  set column_height [expr {$column_height + [$master getHeight] / double($dbu) + $gap}]
}

# Columns and logic strips alternate as L0 S0 S1 L1 L2 S2 S3 L3 L4 S4. Even columns face
# west and odd columns are mirrored to face east, so every column's pins (on its west edge
# unmirrored) look into its own engine's strip, and pairs of columns stand back to back.
set strip_width [expr {($core_width - $engine_count * $column_width) / $engine_count}]
set column_south [expr {$core_south + ($core_height - $column_height) / 2.0}]
set index 0
foreach engine [lsort -integer [dict keys $engines]] {
  if {$index % 2 == 0} {
    set orientation R0
    set column_west [expr {$core_west + ($index + 1) * $strip_width + $index * $column_width}]
  } else {
    set orientation MY
    set column_west [expr {$core_west + $index * $strip_width + $index * $column_width}]
  }
  set top [expr {$column_south + $column_height}]
  foreach inst [lsort -command {apply {{a b} {expr {[column_rank $a] - [column_rank $b]}}}} \
      [dict get $engines $engine]] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set top [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $column_west $top] \
      -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [expr {$top - ([column_rank $inst] == 0 ? $corridor : $gap)}]
  }
  incr index
}
