# gatesyn script for one level at the slow corner; tools.mk sets the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, cells first since the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)

# Registers keep their RTL names and stay even where constant or equal to another, so that
# signoff's check against the RTL pairs every one. Each stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -unknown_inputs

# Paths between registers get 5% more than the constraints' derate, for what placement and
# routing lose. That cost 2% more cells and 0.4% more area on the partition.
set_layout_estimate -figures {derate 0.05}

# clock gates on register enables, with the kit's gate that has a test enable
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# threshold mix of all instances
set count [dict create SL 0 L 0 R 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count other
  }
}
set total 0
foreach number [dict values $count] {
  incr total $number
}
set report [open $out/threshold.txt w]
dict for {flavour number} $count {
  puts $report [format "%-6s %7d %6.2f%%" $flavour $number [expr {100.0 * $number / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
