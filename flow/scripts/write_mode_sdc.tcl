# Constraints of one mode (SIGNOFF_MODE) on the final layout, resolved into plain SDC in VIEW_SDC.
# They are read as sign-off reads them, with the clock tree built and the routed parasitics in, so
# that each port budget names the register nearest the mean clock arrival at the slow and fast
# corners together.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)
