# Scan chains stitched by location after a first placement
source $::env(FLOW_SCRIPTS)/clock_port.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 931 "no scan flops to stitch"
}

# A first placement without the pins, when the flow skipped it because the pins are placed
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# A U through the flops, north along the west half and back south along the east half, in
# bands of two rows so that the hops stay short. Both ends of the chain then sit at the south.
proc chain_order {flops} {
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set band [expr {2 * [[[lindex $flops 0] getMaster] getHeight]}]
  set order {}
  foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
      direction {1 -1} {
    set keyed {}
    foreach point $side {
      set row [expr {$direction * ([lindex $point 2] / $band)}]
      if {$row % 2 == 0} {
        set along [lindex $point 1]
      } else {
        set along [expr {-[lindex $point 1]}]
      }
      lappend keyed [list [lindex $point 0] $row $along]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Remove a constant driver that a scan output no longer needs, with its own unused inputs.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Falling-edge flops go to the end of their chain, where each captures the bit before it half a
# cycle later and no rising-edge flop follows it.
proc stitch_chain {port flops} {
  set block [ord::get_db_block]
  set rising {}
  set falling {}
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set flops [concat $rising $falling]
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
}

# Scan ports whose output a partition already drives carry that partition's chain. The others
# take this level's flops: those clocked from the ports in SCAN_OWN_CHAIN_CLOCKS (the TAP's tck
# at the top) one chain each on the last ports, the rest in slabs from west to east.
proc driven_by_block {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set free_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![driven_by_block $net]} {
      lappend free_ports $index
    }
  }
}
set free_ports [lsort -integer $free_ports]
set own_clocks [expr {[info exists ::env(SCAN_OWN_CHAIN_CLOCKS)] ? $::env(SCAN_OWN_CHAIN_CLOCKS) : {}}]
set chains [expr {[llength $free_ports] - [llength $own_clocks]}]
if {$chains < 1} {
  utl::error FLW 937 "no scan ports left for this level's chains"
}
set limit $::env(SCAN_CHAIN_LIMIT)
set domains [dict create]
set shared {}
foreach flop $scan_flops {
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  if {$clock in $own_clocks} {
    dict lappend domains $clock $flop
  } else {
    lappend shared $flop
  }
}

set sorted {}
foreach flop $shared {
  lappend sorted [list $flop [[$flop getBBox] xMin]]
}
set sorted [lsort -integer -index 1 $sorted]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  if {$length > $limit} {
    utl::warn FLW 932 "scan chain [lindex $free_ports $chain] holds $length flops, over $limit"
  }
  set slab {}
  foreach item [lrange $sorted $start [expr {$start + $length - 1}]] {
    lappend slab [lindex $item 0]
  }
  stitch_chain [lindex $free_ports $chain] [chain_order $slab]
  utl::info FLW 933 "scan chain [lindex $free_ports $chain]: $length flops"
  incr start $length
}

set next $chains
foreach clock $own_clocks {
  if {![dict exists $domains $clock]} {
    utl::error FLW 934 "no scan flops on $clock"
  }
  set flops [dict get $domains $clock]
  if {[llength $flops] > $limit} {
    utl::warn FLW 935 "the $clock chain holds [llength $flops] flops, over $limit"
  }
  set port [lindex $free_ports $next]
  stitch_chain $port [chain_order $flops]
  utl::info FLW 936 "scan chain $port ($clock): [llength $flops] flops"
  incr next
}
