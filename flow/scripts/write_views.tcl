# Timing view of one corner (CORNERS holds one name) and the abstract, from VIEW_SOURCE
# (default 6_final). The constraints are read afresh with WRITE_VIEWS set, because the SDC that
# the flow writes names the slow library in its set_driving_cell lines, which no other corner
# has, and a driver would be counted into every arc of the view.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
set ::env(WRITE_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$source_stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$source_stage.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $source_stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
