# Platform wire values, with clock wires priced as M5, where the tree's trunks run
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
