# Clock gates sized, the partitions' root gates placed, then the trunk and its taps
source $::env(FLOW_SCRIPTS)/cts_prepare.tcl
source $::env(FLOW_SCRIPTS)/clock_roots.tcl
source $::env(FLOW_SCRIPTS)/root_gates.tcl
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
source $::env(FLOW_SCRIPTS)/clock_taps.tcl
