# Shaping partition, all modes (ps and fF)

# mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clock
if {$mode eq "shift"} {
  set core_period 5000
} else {
  set core_period 709
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get 10% each way where cells get 5%, and
# their setup and hold times 10% more.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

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
set north_inputs [get_ports {tx_block_*}]
set north_outputs [get_ports {rx_block_*}]
set south_inputs [get_ports {rx_amp_*}]
set south_outputs [get_ports {tx_amp_*}]
set control_inputs [get_ports {core_rst_n cfg_write_* cfg_engine_enable[*] cfg_sram_enable bist_run}]
set control_outputs [get_ports {cfg_busy bist_done bist_fail}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_load 3.0 [all_outputs]

# Views of this level are written without drivers, since the timing model would count them into every arc.
if {![info exists ::env(WRITE_VIEWS)] || !$::env(WRITE_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets. The top registers every bus, broadcast and BIST line in its strip beside this
# partition, and registers each output there again, so a port path shares one core cycle between
# the two levels. The top's share of an input is its register's clock-to-output of 100 ps at SS
# with 5% OCV, up to 100 um of repeated wire to the pin (60 ps) and the whole 120 ps of skew that
# the hierarchy may have, 280 ps in all, which we round to 300. An output needs the same wire and
# skew and the top register's setup of about 30 ps, 210 ps, and also gets 300. That leaves the
# partition 388 ps from a pin to its port register after the 21 ps of uncertainty.
set port_budget 300
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# north edge, TX blocks in and RX results out
set_input_delay {*}$core_outside -max $port_budget $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $port_budget $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# south edge, TX amplitudes out and RX amplitudes in
set_input_delay {*}$core_outside -max $port_budget $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $port_budget $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# configuration, reset and BIST, pipelined in the same strips
set_input_delay {*}$core_outside -max $port_budget $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max $port_budget $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs

# scan chains, with a fifth of the core period on either side in every mode
set scan_budget [expr {$core_period / 5}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
