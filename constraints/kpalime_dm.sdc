# Kpalime-DM top level, all modes (ps and fF)

# mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set core_period 5000
} else {
  set core_period 709
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
  # Shift holds scan_en and test_mode high, so every chain shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test_mode high with scan_en.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode in {func bist}} {
  # Traffic and BIST run with scan off.
  set_case_analysis 0 [get_ports scan_en]
  # Traffic and BIST run with the clock gates under their own enables.
  set_case_analysis 0 [get_ports test_mode]
}

# loads and drivers
set north_inputs [get_ports {tx_in_data[*] tx_in_valid tx_in_config}]
set north_outputs [get_ports {tx_in_ready rx_out_data[*] rx_out_valid rx_out_error[*]}]
set south_inputs [get_ports {rx_in_amp[*] rx_in_valid}]
set south_outputs [get_ports {tx_out_amp[*] tx_out_valid}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_load 3.0 [all_outputs]

# Views of this level are written without drivers, since the timing model would count them into every arc.
if {![info exists ::env(WRITE_VIEWS)] || !$::env(WRITE_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

# north edge, outer FEC encoder and deframer
set_input_delay {*}$core_outside -max 320 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 320 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# south edge, inner FEC encoder and decoder
set_input_delay {*}$core_outside -max 280 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 280 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# test access port, with 10 ns for the tester on either side of tck
set_input_delay {*}$tap_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan ports get a fifth of their clock's period from the tester. The last chain holds the TAP's
# own registers and shifts on tck, so its ports count from tck.
set tap_chain [expr {[llength $scan_inputs] - 1}]
set tap_scan_input [get_ports "scan_in\[$tap_chain\]"]
set tap_scan_output [get_ports "scan_out\[$tap_chain\]"]
set core_scan_inputs {}
foreach port $scan_inputs {
  if {[get_full_name $port] ne "scan_in\[$tap_chain\]"} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port $scan_outputs {
  if {[get_full_name $port] ne "scan_out\[$tap_chain\]"} {
    lappend core_scan_outputs $port
  }
}
set scan_budget [expr {$core_period / 5}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set tap_scan_budget [expr {40000 / 5}]
set_input_delay {*}$tap_outside -max $tap_scan_budget $tap_scan_input
set_input_delay {*}$tap_outside -min 0 $tap_scan_input
set_output_delay {*}$tap_outside -max $tap_scan_budget $tap_scan_output
set_output_delay {*}$tap_outside -min 0 $tap_scan_output

# Scan data is read and driven only while scan_en is 1. Traffic and BIST hold it at 0, and
# the chains reach every partition along the die, so setup on them is judged in shift alone.
if {$mode in {func bist}} {
  # The scan inputs shift nothing while scan_en is 0.
  set_false_path -from $scan_inputs
  # The scan outputs carry nothing while scan_en is 0.
  set_false_path -to $scan_outputs
} elseif {$mode eq "flow"} {
  # The flow leaves scan_en free and repairs hold on the chains at the core period, where setup
  # across the die cannot meet. Shift runs at 5 ns with 1 ns outside, so the chains' ends get a
  # 3 ns bound here, which keeps them repaired for shift with a nanosecond to spare.
  set_max_delay 3000 -from $core_scan_inputs
  set_max_delay 3000 -to $core_scan_outputs
}

# Resets are asserted asynchronously. core_rst_n leaves reset through a synchronizer and trst_n
# with TMS high, so neither release needs a hold check; the bound keeps each within a core cycle.
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n trst_n}]
# Hold does not apply to an asynchronous reset, as above.
set_false_path -hold -from [get_ports {core_rst_n trst_n}]

# tck and core_clk are asynchronous. Every crossing between them goes through a synchronizer or
# is held stable by one, so its paths need a bound of one core cycle and no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# The same bound for the status and BIST results that the TAP reads.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold does not apply across the asynchronous crossing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Hold does not apply across the asynchronous crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
