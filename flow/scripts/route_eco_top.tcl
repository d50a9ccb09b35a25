# Post-route ECO at the top: threshold swaps on the last port-path misses
#
# The port budgets count from the register nearest the mean clock arrival in the session that
# reads the constraints. The flow picks it once, at the tree, while sign-off picks it on the
# extracted wires, and the two differ by several picoseconds at the port registers. Here the
# constraints are read after the extraction, as sign-off reads them, and the paths that then
# miss get other thresholds of their own cells: faster for setup, slower for hold. The twins
# share their layout, so only the nets of the hold buffers given back below are routed again.
# The constraints written here go on to the finish.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

source $::env(FLOW_SCRIPTS)/extraction.tcl
read_extraction 5_4_eco
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 10

# Sign-off reads the port paths up to 5.3 ps worse in setup and 4.3 ps worse in hold than this
# session does (runs/clock-2.rst, trial 3), so the margins cover that.
set setup_margin 7
set hold_margin 5
# Hold delay given back where setup is short. Hold repair at the tree and at the route stage
# worked on estimates and on another pick of the port reference, and left some north inputs
# with 20 to 30 ps of hold at FF behind a chain of buffers, while sign-off read their setup up
# to 13 ps worse than this session does. On each path whose setup is under trade_margin, one
# hold buffer goes where every path through it keeps hold_margin after losing about
# hold_buffer_delay, and the nets it joined are routed again.
set trade_margin 20
set hold_buffer_delay 15
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 0]
set traded {}
foreach end [find_timing_paths -path_delay max -slack_max $trade_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match hold* $name] || ![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    if {$name in $traded} {
      break
    }
    if {[get_property $pin slack_min] >= $hold_margin + $hold_buffer_delay} {
      lappend traded $name
      break
    }
  }
}
puts "ECO hold buffers given back: [llength $traded]"
if {[llength $traded] > 0} {
  global_route -start_incremental
  remove_buffers {*}[get_cells $traded]
  global_route -end_incremental
  detailed_route {*}$route_args
  read_extraction 5_4_eco
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
}

set faster {R SL R L L SL}
set slower {SL L SL R L R}

proc twin {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem own]} {
    return {}
  }
  set found {}
  foreach {from to} $order {
    if {$from eq $own} {
      set other [[ord::get_db] findMaster $stem$to]
      if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
        lappend found $other
      }
    }
  }
  return $found
}

proc worst_slack_at {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "internal" || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of a path, clock gates and clock buffers left out so that no clock arrival moves
proc path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [sta::is_clock $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Each swap stands only where the other check keeps its margin at every pin of the cell, or
# what it had there if that was less.
proc swap_on_paths {kind order guard margin} {
  set swapped 0
  foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    foreach inst [path_cells $end] {
      set before [$inst getMaster]
      set guard_before [worst_slack_at $inst $guard]
      foreach other [twin $before $order] {
        replace_cell [get_cells [$inst getName]] [$other getName]
        set guard_after [worst_slack_at $inst $guard]
        if {$guard_after >= min($::guard_margin($guard), $guard_before)} {
          incr swapped
          puts "ECO $kind [$inst getName]: [$before getName] -> [$other getName]"
          break
        }
        replace_cell [get_cells [$inst getName]] [$before getName]
      }
    }
  }
  puts "ECO $kind swaps: $swapped"
}

set guard_margin(min) $hold_margin
set guard_margin(max) $setup_margin
swap_on_paths max $faster min $setup_margin
swap_on_paths min $slower max $hold_margin

# The hold buffers given back leave their sites empty: fill them as the route stage filled the rest
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
