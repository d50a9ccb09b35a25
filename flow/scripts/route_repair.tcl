# Timing repair on extracted parasitics, and the nets it touched routed again
#
# Global-route estimates miss the routed partition by up to 180 ps either way around the SRAM
# columns, so the last setup repair works on the extracted wires. Each reroute moves some
# wires again, so it takes up to three rounds. Hold met before it, with the margin, and only
# what setup repair takes back is mended after. The detailed route's session holds no
# dont-use list, and without one repair picked delay cells as buffers.
source $::env(FLOW_SCRIPTS)/extraction.tcl

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  read_extraction 5_2_route_repaired
  report_worst_slack -max
  report_worst_slack -min
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
read_extraction 5_2_route_extracted
report_worst_slack -max
report_worst_slack -min

for {set round 0} {$round < 3 && [sta::worst_slack -max] < 0} {incr round} {
  global_route -start_incremental
  repair_timing_helper -setup
  reroute
}

# A hold miss fails at every clock rate and a setup miss only at this one, so hold repair may
# take setup slack where a path has too narrow a window for both: at the top's north inputs
# (320 ps budget, -min 0) the early and late clock of about 1 ns differ by 130 ps at SS and
# 86 ps at FF, and the route stage left hold at -26.6 ps there without this. ROUTE_HOLD_MARGIN
# covers the difference between the flow's port reference and sign-off's.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 0}]
if {[sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  reroute
}
