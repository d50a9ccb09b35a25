# Power of the top with every partition instance bound to the partition's routed netlist, under one window's activity
set facts [open $::env(POWER_FACTS) w]
set started [clock milliseconds]

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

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
  set missing 0
  foreach {kind path} $files {
    set present [file isfile $path]
    fact input $kind $path $present
    if {!$present} {
      incr missing
    }
  }
  if {$missing} {
    error "missing inputs: $missing"
  }
}

proc link {} {
  foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(POWER_TOP_NETLIST)
  read_verilog $::env(POWER_PARTITION_NETLIST)
  if {![link_design -hier -no_black_boxes $::env(POWER_TOP)]} {
    error "$::env(POWER_TOP) does not link: a cell or module is in no netlist or library"
  }
  set ::blocks [lmap block [get_cells -quiet -hierarchical -filter "ref_name == $::env(POWER_PARTITION)" *] {
    get_full_name $block
  }]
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
