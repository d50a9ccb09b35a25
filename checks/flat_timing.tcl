# Flat timing of the top with every partition instance bound to the partition's routed netlist, one corner
set facts [open $::env(FLAT_FACTS) w]
set started [clock milliseconds]
set clock_name $::env(FLAT_CLOCK)
set listed $::env(FLAT_LISTED_PATHS)

source [file join [file dirname [info script]] flat_design.tcl]

proc peak_memory_mb {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {[regexp {VmHWM:\s+(\d+)} $text -> kilobytes]} {
    return [expr {$kilobytes / 1024}]
  }
  return -
}

proc step {name} {
  fact step $name [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] [peak_memory_mb]
}

# partition instance of a full name, or top
proc scope {name} {
  set from 0
  while {[set cut [string first / $name $from]] >= 0} {
    set prefix [string range $name 0 [expr {$cut - 1}]]
    if {[dict exists $::blocks $prefix]} {
      return $prefix
    }
    set from [expr {$cut + 1}]
  }
  return top
}

proc instance_of {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return $pin_name
  }
  return [string range $pin_name 0 [expr {$cut - 1}]]
}

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block [dict keys $::blocks] {
    read_spef -path $block $::env(FLAT_PARTITION_SPEF)
  }
}

proc inputs {} {
  fact corner $::env(FLAT_CORNER) $::env(SIGNOFF_MODE)
  fact design $::env(FLAT_TOP) $::env(FLAT_PARTITION)
  set files [list top_netlist $::env(FLAT_TOP_NETLIST) partition_netlist $::env(FLAT_PARTITION_NETLIST) \
    top_spef $::env(FLAT_TOP_SPEF) partition_spef $::env(FLAT_PARTITION_SPEF) constraints $::env(FLAT_SDC)]
  foreach library $::env(FLAT_LIBERTY) {
    lappend files liberty $library
  }
  check_inputs $files
}

proc link {} {
  if {![link_levels $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP)]} {
    fact link 0 0 0
    error "$::env(FLAT_TOP) does not link: a cell or module is in no netlist or library"
  }
  set ::blocks {}
  foreach block [partition_blocks $::env(FLAT_PARTITION)] {
    dict set ::blocks $block 0
  }
  set ::leaves {top 0}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    dict incr ::leaves [scope [get_full_name $cell]]
  }
  fact link 1 [dict size $::blocks] [dict get $::leaves top]
  foreach block [dict keys $::blocks] {
    fact block $block [expr {[dict exists $::leaves $block] ? [dict get $::leaves $block] : 0}]
  }
  if {![dict size $::blocks]} {
    error "$::env(FLAT_TOP) holds no $::env(FLAT_PARTITION)"
  }
  step link
}

proc constrain {} {
  set ::clock_tree_built 1
  read_parasitics
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # analysis as in sign-off
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The SRAMs sit inside the partitions, whose own constraints derate them by 10% for their
  # typical-only view. The top's constraints do not, so the same derates are set here.
  set typical_only [get_lib_cells -quiet [lmap cell $::env(FLAT_TYPICAL_ONLY) { string cat */ $cell }]]
  if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
    set_timing_derate -early -cell_check 1.10 $typical_only
    set_timing_derate -late -cell_check 1.10 $typical_only
  }

  # The constraints' loads reach nets that were reduced before them only once the parasitics are
  # read again.
  read_parasitics
  fact unit_ps [sta::time_sta_ui 1e-12]
  step constraints
}

# drivers without parasitics
proc annotation {} {
  set drivers {top 0}
  foreach pin [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
    dict incr drivers [scope [get_full_name $pin]]
  }
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set kind ""
  set missing {}
  set partial {}
  foreach line [split $report \n] {
    if {[regexp {(\d+) partially unannotated} $line]} {
      set kind partial
    } elseif {[regexp {(\d+) unannotated} $line]} {
      set kind missing
    } elseif {$kind ne "" && [string trim $line] ne ""} {
      lappend $kind [string trim $line]
    }
  }

  # A driver whose net has no load, such as an unused adder output, has no wire to annotate.
  # Past the first few thousand, drivers are counted as loaded without looking.
  set counts {}
  set looked 0
  foreach name $missing {
    set pin [get_pins -quiet $name]
    set loads 1
    if {[llength $pin] == 1 && [incr looked] <= 5000} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || $net eq "NULL"} {
        set loads 0
      } else {
        with_output_to_variable net_report { report_net [get_full_name $net] }
        regexp {Number of loads:\s*(\d+)} $net_report -> loads
      }
    }
    set where [scope [string map {\\ {}} $name]]
    dict lappend counts $where [expr {$loads > 0 ? "loaded" : "dangling"}] $name
  }
  foreach name $partial {
    dict lappend counts [scope [string map {\\ {}} $name]] partial $name
  }
  foreach where [list top {*}[dict keys $::blocks]] {
    set tally {loaded 0 dangling 0 partial 0}
    set first -
    if {[dict exists $counts $where]} {
      foreach {kind name} [dict get $counts $where] {
        dict incr tally $kind
        if {$kind ne "dangling" && $first eq "-"} {
          set first $name
        }
      }
    }
    set count [expr {[dict exists $drivers $where] ? [dict get $drivers $where] : 0}]
    fact annotation $where $count [dict get $tally loaded] [dict get $tally dangling] [dict get $tally partial] $first
  }
  step annotation
}

# Clock arrival at every register. Each counts midway between its early and late arrival, as in
# sign-off's skew, and SRAMs and clock gates are left out of the spread.
proc arrivals {} {
  set clock [lindex [get_clocks $::clock_name] 0]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set head "($::clock_name ^) r "
  set ::latency {}
  set stats {}
  set macros {}
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      incr unclocked
      continue
    }
    set time [expr {($early + $late) / 2 - $rise}]
    set name [get_full_name $pin]
    dict set ::latency [instance_of $name] $time
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macros $time
      continue
    }
    foreach where [list [scope $name] all] {
      if {![dict exists $stats $where]} {
        dict set stats $where [list 0 0.0 $time $name $time $name]
      }
      lassign [dict get $stats $where] count sum low low_pin high high_pin
      incr count
      set sum [expr {$sum + $time}]
      if {$time < $low} {
        set low $time
        set low_pin $name
      }
      if {$time > $high} {
        set high $time
        set high_pin $name
      }
      dict set stats $where [list $count $sum $low $low_pin $high $high_pin]
    }
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  fact registers $::clock_name $unclocked $falling
  dict for {where values} $stats {
    lassign $values count sum low low_pin high high_pin
    fact sinks $where $count [format %.2f [expr {$sum / $count}]] [format %.2f $low] $low_pin [format %.2f $high] $high_pin
  }
  if {[llength $macros]} {
    fact macro_sinks [llength $macros] [format %.2f [tcl::mathfunc::min {*}$macros]] [format %.2f [tcl::mathfunc::max {*}$macros]]
  }

  # the register that the port budgets count from, as written constraints name it or as the
  # constraints' own search picks it here
  set words {}
  set file [open $::env(FLAT_SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp "^set_(input|output)_delay .*-clock \\\[get_clocks \\{$::clock_name\\}\\\] .*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" \
        $line -> direction name]} {
      set words [list -reference_pin [get_pins $name]]
      break
    }
  }
  close $file
  if {![llength $words] && [info commands at_mean_arrival] ne ""} {
    set words [at_mean_arrival $::clock_name]
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set pin [lindex $words [expr {$at + 1}]]
    fact reference [get_full_name $pin] [latency_of $pin]
  } else {
    fact reference - -
  }
  step arrivals
}

# worst related pairs
proc pairs {} {
  foreach check {setup hold} {
    with_output_to_variable report { report_clock_skew -$check -clocks $::clock_name }
    if {[regexp {(-?[\d.]+) source latency (\S+)} $report -> source source_pin]
        && [regexp {(-?[\d.]+) target latency (\S+)} $report -> target target_pin]
        && [regexp {(-?[\d.]+) clock uncertainty} $report -> uncertainty]
        && [regexp {(-?[\d.]+) CRPR} $report -> crpr]
        && [regexp "(-?\[\\d.\]+) $check skew" $report -> skew]} {
      fact pair $check $skew $source $source_pin $target $target_pin $uncertainty $crpr
    }
  }
  step pairs
}

proc latency_of {pin} {
  set name [instance_of [get_full_name $pin]]
  if {[dict exists $::latency $name]} {
    return [format %.2f [dict get $::latency $name]]
  }
  return -
}

# worst slack by path kind
proc paths {} {
  set partition_cells {}
  set top_cells {}
  foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]] {
    if {[scope [get_full_name $cell]] eq "top"} {
      lappend top_cells $cell
    } else {
      lappend partition_cells $cell
    }
  }
  set top_from [concat $top_cells [all_inputs]]
  set top_to [concat $top_cells [all_outputs]]
  set classes [list top $top_from $top_to top_to_partition $top_from $partition_cells \
    partitions $partition_cells $partition_cells partition_to_top $partition_cells $top_to]
  foreach {check side} {setup max hold min} {
    foreach {class from to} [list {*}$classes all {} {}] {
      set range {}
      if {$class ne "all"} {
        set range [list -from $from -to $to]
      }
      set ends [find_timing_paths -path_delay $side {*}$range -group_path_count $::listed -endpoint_path_count 1]
      set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
      set failing [llength [find_timing_paths -path_delay $side {*}$range -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
      if {![llength $ranked]} {
        fact worst $check $class none 0
        continue
      }
      fact worst $check $class [format %.2f [lindex $ranked 0 0]] $failing
      set rank 0
      foreach item [lrange $ranked 0 [expr {$::listed - 1}]] {
        set end [lindex $item 1]
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        fact path $check $class [incr rank] [format %.2f [lindex $item 0]] [get_full_name $start_pin] \
          [get_full_name $end_pin] [latency_of $start_pin] [latency_of $end_pin]
      }
    }
    step $check
  }
}

if {[catch {
  inputs
  link
  constrain
  annotation
  arrivals
  pairs
  paths
} message]} {
  fact stop [string map {\n { } \t { }} $message]
  close $facts
  exit 1
}
step end
fact end
close $facts
