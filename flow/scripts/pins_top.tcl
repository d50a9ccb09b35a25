# Top pins: payload north and amplitudes south in block order, test and clock west
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

# Block k of each beat has its slot of pins over partitions 2k and 2k + 1, block 0 at the
# west end, and each slot carries its TX and RX bits side by side. The valids, the ready and
# the configuration flag sit in the middle of the edge, between slots 1 and 2.
proc block_slots {first second block_bits extra_per_block middle} {
  set first_bits [port_bits $first]
  set second_bits [port_bits $second]
  set blocks [expr {[llength $first_bits] / $block_bits}]
  set pins {}
  for {set block 0} {$block < $blocks} {incr block} {
    set low [expr {$block * $block_bits}]
    set high [expr {$low + $block_bits - 1}]
    set pins [concat $pins [interleave [lrange $first_bits $low $high] [lrange $second_bits $low $high]]]
    if {$extra_per_block ne ""} {
      lappend pins [lindex [port_bits $extra_per_block] $block]
    }
    if {$block == $blocks / 2 - 1} {
      set pins [concat $pins $middle]
    }
  }
  return $pins
}

set middle [concat [port_bits tx_in_valid] [port_bits tx_in_config] [port_bits tx_in_ready] \
  [port_bits rx_out_valid]]
place_pin_row [block_slots tx_in_data rx_out_data 80 rx_out_error $middle] north M7 $west $east

set middle [concat [port_bits tx_out_valid] [port_bits rx_in_valid]]
place_pin_row [block_slots tx_out_amp rx_in_amp 96 "" $middle] south M7 $west $east

# West edge, from the south: the scan chains in port order, then the TAP, the test controls,
# the reset and the clock, which enters beside the north strip where its trunk runs.
set test [interleave [port_bits scan_in] [port_bits scan_out]]
set controls [concat [port_bits tck] [port_bits tms] [port_bits tdi] [port_bits tdo] \
  [port_bits trst_n] [port_bits test_mode] [port_bits scan_en] [port_bits core_rst_n] \
  [port_bits core_clk]]
place_pin_row [concat $test $controls] west M6 $south $north

check_all_pins_placed
