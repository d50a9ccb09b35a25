# Scan chains reordered by clock leaf once the tree is built
#
# Chains were stitched by location before the tree existed, so neighbours on a chain often hang
# on different leaves, and the shift path between them (QN straight to SI) misses hold by the
# skew. Each chain keeps its flops and runs by location as before, but a flop on the leaf of
# the one before it moves up from a few places further on. Falling-edge flops stay at the end
# of their chain.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan flop whose SI a net reaches, directly or through the repeaters that repair put
# there (a chain that crosses the top's strips runs through dozens)
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# The pin that carries a net on to a scan output port: the port itself, or the input of the
# first of the buffers in front of it. Repair can put one buffer on both the last flop's logic
# and the port, so the walk goes back from the port and stops at the first net with another
# load. Moving a shared buffer would hand that logic to the chain's new last flop.
proc port_load {net port} {
  set pin $port
  set current [$port getNet]
  set alone 1
  for {set depth 0} {$depth < 64 && $current ne "NULL"} {incr depth} {
    if {$current eq $net} {
      return $pin
    }
    set loads [llength [$current getBTerms]]
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    if {$alone && $loads == 1} {
      set pin $input
    } else {
      set alone 0
    }
    set current [$input getNet]
  }
  return ""
}

proc chain_length {flops} {
  set length 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $x $y]
  }
  return $length
}

# Remove buffers that drive nothing any more, and their nets.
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
  if {$driver eq "" || ![is_buffer $driver]} {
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

set window 8
set reordered 0
set leaf_changes 0
set length_before 0
set length_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]

  # walk the chain from its input port
  set flops {}
  set net [$bterm getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail [port_load $net $scan_out]
  if {[llength $flops] == 0 || $tail eq ""} {
    continue
  }

  # Flops of the leaf just stitched come first if they lie a few places ahead on the old
  # chain, so the chain still runs by location.
  set rising {}
  set falling {}
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order {}
  set leaf ""
  while {[llength $rising] > 0} {
    set pick 0
    for {set index 0} {$index < min($window, [llength $rising])} {incr index} {
      if {[[[[lindex $rising $index] findITerm CLK] getNet] getName] eq $leaf} {
        set pick $index
        break
      }
    }
    set flop [lindex $rising $pick]
    set rising [lreplace $rising $pick $pick]
    lappend order $flop
    set leaf [[[$flop findITerm CLK] getNet] getName]
  }
  set order [concat $order $falling]
  set length_before [expr {$length_before + [chain_length $flops]}]
  set length_after [expr {$length_after + [chain_length $order]}]

  # stitch again: the first SI on the net that fed the old first flop, each next SI on the QN
  # of the flop before, and the port (or its buffer) on the last QN
  set first_si [[lindex $flops 0] findITerm SI]
  set previous [$first_si getNet]
  set stale {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend stale [$si getNet]
    $si disconnect
  }
  set previous_flop ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {$previous_flop ne "" && [[[$previous_flop findITerm CLK] getNet] getName] ne
        [[[$flop findITerm CLK] getNet] getName]} {
      incr leaf_changes
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }
  if {[$tail getNet] ne $previous} {
    set old_tail [$tail getNet]
    $tail disconnect
    $tail connect $previous
    remove_unloaded $old_tail
  }
  foreach net $stale {
    remove_unloaded $net
  }
  incr reordered
}
set dbu [$block getDefUnits]
utl::info FLW 938 "$reordered scan chains reordered by clock leaf: $leaf_changes hops between leaves,\
  [expr {$length_before / $dbu}] um of chain before and [expr {$length_after / $dbu}] um after"
