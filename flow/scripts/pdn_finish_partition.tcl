# SRAM landings, then the partition's supply pins
set scripts [file dirname [info script]]
source $scripts/sram_landings.tcl
source $scripts/landing_pins.tcl
