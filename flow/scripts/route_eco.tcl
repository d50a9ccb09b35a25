# Post-route ECO on the routed partition: setup on extracted wires, touched nets routed again
#
# The route stage's repair works from the worst end and stops about 20 ps short. Those worst ends
# sit behind nets that the detailed router detours round a pair of SRAM columns, 200 to 320 um of
# wire for 40 um of span, which no sizing mends. Here they are held out, and the repair sizes
# cells and swaps their threshold on every other path, so that only the nets of changed cells are
# routed again. The detoured nets stay as they are: a buffer halfway along each was tried, and the
# router detoured the new nets as far again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Setup is repaired 5 ps past zero, because routing the touched nets again moves some of them.
# A detoured net counts as slow from 80% of the kit's 320 ps slew limit.
set setup_margin 5
set slow_slew 256
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 0]

source $::env(FLOW_SCRIPTS)/extraction.tcl

proc read_eco_extraction {} {
  read_extraction 5_4_eco
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc reroute {} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::route_args
  read_eco_extraction
}

# Nets whose routed wire is over three times their span and breaks the slew limit at a load
proc detoured_slow_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set length [[$net getWire] getLength]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length < 3 * $span} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[get_property $load slew_max] > $::slow_slew} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Worst paths that run through one of these nets. Sizing cannot mend a path that the wire holds,
# and repair that stops at such an end leaves all others as they are. Their ends therefore sit
# out the setup rounds under a false path, and the cells on these paths are held as they are,
# so that the repair does not take them for slack to spare.
proc wire_bound_paths {nets} {
  set ends {}
  set cells {}
  foreach net $nets {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach path [find_timing_paths -through $loads -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set end [get_property $path endpoint]
      if {[get_property $path slack] > [get_property $end slack_max] + 0.5} {
        continue
      }
      lappend ends [get_full_name $end]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend cells [get_full_name [get_property $pin instance]]
        }
      }
    }
  }
  return [list [lsort -unique $ends] [lsort -unique $cells]]
}

remove_fillers
read_eco_extraction

# port registers brought to the mean clock arrival
source $::env(FLOW_SCRIPTS)/port_balance.tcl
balance_port_registers {global_route -start_incremental} reroute

# setup rounds
for {set round 0} {$round < 2 && [sta::worst_slack -max] < 0} {incr round} {
  set wire_nets [detoured_slow_nets]
  lassign [wire_bound_paths $wire_nets] held held_cells
  puts "Detoured nets over the slew limit: [llength $wire_nets], endpoints held by them: [llength $held]"
  if {[llength $held] > 0} {
    set_false_path -to [get_pins $held]
    set_dont_touch [get_cells $held_cells]
  }
  global_route -start_incremental
  repair_timing -setup -sequence {size vt_swap} -setup_margin $setup_margin -verbose
  if {[llength $held] > 0} {
    unset_path_exceptions -to [get_pins $held]
    unset_dont_touch [get_cells $held_cells]
  }
  reroute
}

# Slew on nets that the router drew longer than placement foresaw, buffered by the resizer on the
# extracted wires. A second round takes the few that the first one's buffers leave.
for {set round 0} {$round < 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 10
  reroute
}

# hold taken back by sizing
if {[sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0
  reroute
}

# antennas on the rerouted nets
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
