# Top registers against the partitions' registers, at SS
#
# The partitions' registers are clocked at each root gate's clock pin plus the insertion delay
# that the partition's slow view gives, midway between its shortest and longest clock path.
# Each trunk tap's registers must meet that mean. Delay repeaters (CLOCK_DELAY_BUFFER) stand in
# a chain ahead of each tap repeater, and balance_clock sets the length of every chain so that
# the mean arrival of the tap's registers comes within half a repeater of the partitions'.

proc clock_arrival_slow {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 964 "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc insertion_delay {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match "*/${master}_*" $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)" $text -> delay]} {
        utl::error FLW 965 "$file gives no $type"
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  }
  utl::error FLW 966 "no slow view of $master in SLOW_LIB_FILES"
}

# Register instances below a clock net, through clock gates, buffers and inverters. The
# registers are the keys of ::clock_pins.
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $::clock_pins [$inst getName]]} {
      lappend registers [$inst getName]
    } elseif {[string match ICG* [$master getName]]} {
      lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend registers {*}[registers_below [$pin getNet]]
        }
      }
    }
  }
  return $registers
}

proc partition_mean_arrival {} {
  set block [ord::get_db_block]
  set master ""
  set total 0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      set total [expr {$total + [clock_arrival_slow [get_pins [$inst getName]/core_clk]]}]
      incr count
    }
  }
  return [expr {$total / $count + [insertion_delay $master]}]
}

# The delay repeater that drives a tap repeater's input, or an empty string
proc tap_delay_repeater {tap} {
  set driver ""
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

proc add_tap_delay {tap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set index 0
  while {[$block findInst clock_delay_[string range [$tap getName] 6 end]_$index] ne "NULL"} {
    incr index
  }
  set name clock_delay_[string range [$tap getName] 6 end]_$index
  set input [$tap findITerm A]
  set net [$input getNet]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$tap getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $input connect $output
  return [list $net $output]
}

proc remove_tap_delay {tap repeater} {
  set input [[$repeater findITerm A] getNet]
  set output [[$repeater findITerm Y] getNet]
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
  return [list $input]
}

# Sets every tap's chain and returns the nets whose loads changed. refresh is the command that
# brings the wire estimates up to date after the edits, and rounds the most passes (0 only
# reports).
proc balance_clock {refresh {rounds 4}} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }

  # A sample of each tap's registers; the tree below a tap does not change here, so its delay
  # from the tap repeater's input is measured once.
  set target [partition_mean_arrival]
  set ::clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set below [dict create]
  set samples [dict create]
  foreach tap $taps {
    set registers [registers_below [[$tap findITerm Y] getNet]]
    set pins {}
    for {set index 0} {$index < [llength $registers]} {incr index 4} {
      set name [lindex $registers $index]
      if {[dict exists $::clock_pins $name]} {
        lappend pins [dict get $::clock_pins $name]
      }
    }
    set start [clock_arrival_slow [get_pins [$tap getName]/A]]
    set total 0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival_slow $pin]}]
    }
    dict set below [$tap getName] [expr {$total / [llength $pins] - $start}]
    dict set samples [$tap getName] [llength $registers]
  }

  # The trunk, the taps and the chains are held against repair outside this procedure.
  set held [list {*}[get_cells clock_tap_*] {*}[get_cells -quiet clock_delay_*] {*}[get_nets clock_trunk_*]]
  foreach object $held {
    unset_dont_touch $object
  }

  # Repeater delay, first guessed, then measured per tap
  set step [dict create]
  foreach tap $taps {
    dict set step [$tap getName] 20.0
  }
  set changed {}
  for {set round 0} {$round <= $rounds} {incr round} {
    set edits 0
    set worst 0
    foreach tap $taps {
      set name [$tap getName]
      set mean [expr {[clock_arrival_slow [get_pins $name/A]] + [dict get $below $name]}]
      dict set last $name $mean
      set difference [expr {$target - $mean}]
      set worst [expr {max($worst, abs($difference))}]
      if {$round == $rounds} {
        continue
      }
      set count [expr {round($difference / [dict get $step $name])}]
      dict set added $name $count
      for {set edit 0} {$edit < abs($count)} {incr edit} {
        if {$count > 0} {
          lappend changed {*}[add_tap_delay $tap]
        } else {
          set repeater [tap_delay_repeater $tap]
          if {$repeater eq ""} {
            break
          }
          lappend changed {*}[remove_tap_delay $tap $repeater]
        }
        incr edits
      }
    }
    utl::info FLW 968 [format "clock balance round %d: partitions %.1f ps, worst tap %.1f ps off, %d edits" \
      $round $target $worst $edits]
    if {$edits == 0} {
      break
    }
    eval $refresh
    foreach tap $taps {
      set name [$tap getName]
      set count [dict get $added $name]
      if {$count != 0} {
        set moved [expr {[clock_arrival_slow [get_pins $name/A]] + [dict get $below $name] - [dict get $last $name]}]
        if {$moved / $count > 2.0} {
          dict set step $name [expr {$moved / $count}]
        }
      }
    }
  }
  foreach tap $taps {
    set name [$tap getName]
    utl::info FLW 969 [format "%s: %d registers, %.1f ps below the tap, mean %.1f ps" $name \
      [dict get $samples $name] [dict get $below $name] [dict get $last $name]]
  }
  foreach object [list {*}[get_cells clock_tap_*] {*}[get_cells -quiet clock_delay_*] {*}[get_nets clock_trunk_*]] {
    set_dont_touch $object
  }
  return [lsort -unique $changed]
}
