# Pin rows along die edges, in a given order

proc port_bits {pattern} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    } elseif {$name eq $pattern} {
      lappend bits [list 0 $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 901 "no port matches $pattern"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend names $a
    }
    if {$b ne ""} {
      lappend names $b
    }
  }
  return $names
}

# Spread the pins evenly between low and high along one edge, on the layer's tracks.
proc place_pin_row {names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set widths [expr {[info exists ::env(PIN_DEPTH_WIDTHS)] ? $::env(PIN_DEPTH_WIDTHS) : 4}]
  set depth [expr {$widths * $width}]
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set used {}
  set index 0
  foreach name $names {
    set target [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
    set track [lindex $tracks [expr {[lsearch -sorted -integer -bisect $tracks $target]}]]
    while {[dict exists $used $track]} {
      set track [lindex $tracks [expr {[lsearch -sorted -integer -exact $tracks $track] + 1}]]
    }
    dict set used $track 1
    set along [expr {$track / double($dbu)}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Every signal port must have been placed by the rows above.
proc check_all_pins_placed {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      utl::error FLW 902 "port [$bterm getName] has no place"
    }
  }
}
