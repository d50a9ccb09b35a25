# Constraints, macros, rows, supplies and routes of a finished layout, a figure a line for layout_integrity.py
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Constraints of one mode. The parser counts the warnings between the marks: a port, pin, cell
# or net that is not found, or a command that does nothing.
set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
puts "integrity mark sdc $mode begin"
read_sdc $::env(CHECK_SDC)
puts "integrity mark sdc $mode end"
puts "integrity mark unconstrained $mode begin"
check_setup -verbose -unconstrained_endpoints
puts "integrity mark unconstrained $mode end"

# macros: placed, fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "integrity macros [llength $macros] illegal [llength $illegal] [lindex $illegal 0]"

# standard-cell legality
set status [catch {check_placement -verbose} message]
puts "integrity placement illegal $status"

# Rows: every site of every row under a cell, a filler or a macro. Rows of one height, keyed by
# their lower edge; a span left empty is counted once, by where it starts.
set spans [dict create]
set height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  set height [expr {[$box yMax] - [$box yMin]}]
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$height > 0 && $y < [$box yMax]} {incr y $height} {
    if {[dict exists $spans $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set empty {}
dict for {y row_spans} $spans {
  set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span $row_spans {
    lassign $span from to
    set reach $from
    foreach cell $cells {
      lassign $cell left right
      if {$right <= $from || $left >= $to} {
        continue
      }
      if {$left > $reach} {
        lappend empty "x=[expr {$reach / double([$block getDefUnits])}],y=[expr {$y / double([$block getDefUnits])}]"
      }
      set reach [expr {max($reach, $right)}]
    }
    if {$reach < $to} {
      lappend empty "x=[expr {$reach / double([$block getDefUnits])}],y=[expr {$y / double([$block getDefUnits])}]"
    }
  }
}
puts "integrity rows [dict size $spans] empty [llength $empty] [lindex $empty 0]"

# Supplies: every supply pin of every instance on a supply net, and every supply net wired
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set unwired {}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies
    if {[llength [$net getSWires]] == 0} {
      lappend unwired [$net getName]
    }
  }
}
puts "integrity supply_pins open [llength $open] [lindex $open 0]"
puts "integrity supply_nets $supplies unwired [llength $unwired] [lindex $unwired 0]"

# signal nets with two or more pins and no wire
set unrouted {}
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signals
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "integrity nets $signals unrouted [llength $unrouted] [lindex $unrouted 0]"
puts "integrity done"
