# Power of the top with every partition instance bound to the partition's routed netlist, under one window's activity
set facts [open $::env(POWER_FACTS) w]
set started [clock milliseconds]

source [file join [file dirname [info script]] flat_design.tcl]

proc step {name} {
  fact step $name [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc inputs {} {
  fact design $::env(POWER_TOP) $::env(POWER_PARTITION)
  fact window $::env(POWER_WINDOW)
  set files [list top_netlist $::env(POWER_TOP_NETLIST) partition_netlist $::env(POWER_PARTITION_NETLIST) \
    top_spef $::env(POWER_TOP_SPEF) partition_spef $::env(POWER_PARTITION_SPEF) constraints $::env(POWER_SDC) \
    activity $::env(POWER_ACTIVITY)]
  foreach library $::env(POWER_LIBERTY) {
    lappend files liberty $library
  }
  check_inputs $files
}

proc link {} {
  if {![link_levels $::env(POWER_LIBERTY) $::env(POWER_TOP_NETLIST) $::env(POWER_PARTITION_NETLIST) $::env(POWER_TOP)]} {
    error "$::env(POWER_TOP) does not link: a cell or module is in no netlist or library"
  }
  set ::blocks [partition_blocks $::env(POWER_PARTITION)]
  fact blocks [llength $::blocks]
  if {![llength $::blocks]} {
    error "$::env(POWER_TOP) holds no $::env(POWER_PARTITION)"
  }
  step link
}

# Each copy of the partition gets its own extracted parasitics.
proc parasitics {} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach block $::blocks {
    read_spef -path $block $::env(POWER_PARTITION_SPEF)
  }
}

proc constrain {} {
  parasitics
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  step constraints
}

proc activity {} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
  with_output_to_variable report { report_activity_annotation }
  foreach line [split $report \n] {
    if {[regexp {^\s*([A-Za-z][\w ]*?)\s+(\d+)\s*$} $line -> source count]} {
      fact annotation [string map {" " _} [string trim $source]] $count
    }
  }
  step activity
}

# power by cell group, in W
proc power {} {
  with_output_to_variable report { report_power -format json -digits 6 }
  fact groups [string map {\n { } \t { }} $report]
  step power
}

if {[catch {
  inputs
  link
  constrain
  activity
  power
} message]} {
  fact stop [string map {\n { } \t { }} $message]
  close $facts
  exit 1
}
fact end
close $facts
