# Inputs and linking shared by the flat checks of both levels' routed netlists

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

# files: kind and path pairs, each recorded with whether it is there
proc check_inputs {files} {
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

# Both levels' netlists, linked flat under the top. Returns 0 if the top does not link.
proc link_levels {libraries top_netlist partition_netlist top} {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  return [link_design -hier -no_black_boxes $top]
}

# full names of the partition's instances
proc partition_blocks {partition} {
  return [lmap block [get_cells -quiet -hierarchical -filter "ref_name == $partition" *] {
    get_full_name $block
  }]
}
