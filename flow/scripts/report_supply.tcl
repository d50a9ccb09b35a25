# Supply sources and static drop of the placed layout, fed only at those sources
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/supply_sources.tcl
estimate_parasitics -placement

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner [lindex $::env(CORNERS) 0] \
    -vsrc $::env(RESULTS_DIR)/supply_sources.$net.csv \
    -voltage_file $::env(REPORTS_DIR)/3_place_$net.voltage.csv
}
