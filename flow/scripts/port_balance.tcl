# Port registers against the mean clock arrival, at SS, on the routed partition
#
# Port budgets count from the mean clock arrival of all registers, and sign-off holds every
# register on a port path within 5% of the period of that mean. The tree builder balances all
# 20,000 sinks together. After the tree the port registers, which stand along the north and
# south edges, lay within 9 ps of the mean, but on the routed wires they came out up to 40 ps
# before it (the partition's third whole sign-off run). Here each port register that is early
# by more than PORT_BALANCE_EARLY_PS gets a delay repeater ahead of its clock pin, shared by the
# early port registers on the same clock net, in rounds until none is early.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

proc port_register_is_flop {master} {
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

# The registers that a port reaches through logic alone, or that reach a port, by name
proc port_registers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[dict exists $seen [$inst getName]] || [$master isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[port_register_is_flop [$master getName]]} {
            if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] 1
            }
            continue
          }
          if {[string match ICG* [$master getName]]} {
            continue
          }
          foreach pin [$inst getITerms] {
            if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $found]
}

# Mean slow arrival over every eighth edge-triggered register, macros and clock gates aside
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[incr index] % 8} {
      continue
    }
    set total [expr {$total + [clock_arrival_slow $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

# before and after are the commands that open and close a round of edits; after brings the
# parasitics up to date.
proc balance_port_registers {before after {rounds 3}} {
  set block [ord::get_db_block]
  set limit $::env(PORT_BALANCE_EARLY_PS)
  set registers [port_registers]
  set mean [register_mean_arrival]
  utl::info FLW 990 "[llength $registers] port registers; mean arrival of the registers at SS [format %.1f $mean] ps"
  set inserted 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set groups [dict create]
    set earliest 1e9
    set latest -1e9
    foreach name $registers {
      set iterm [[$block findInst $name] findITerm CLK]
      set arrival [clock_arrival_slow [get_pins $name/CLK]]
      set earliest [expr {min($earliest, $arrival - $mean)}]
      set latest [expr {max($latest, $arrival - $mean)}]
      if {$arrival < $mean - $limit} {
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    utl::info FLW 991 "round $round: port registers from [format %+.1f $earliest] to [format %+.1f $latest] ps of the mean, [dict size $groups] clock nets with early ones"
    if {$round == $rounds || ![dict size $groups]} {
      break
    }
    eval $before
    dict for {net iterms} $groups {
      set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/CLK }]
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins \
        -buffer_name port_delay -net_name port_delay_net]
      incr inserted
    }
    eval $after
  }
  utl::info FLW 992 "$inserted delay repeaters ahead of port registers"
}
