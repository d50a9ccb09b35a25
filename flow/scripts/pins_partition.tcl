# Shaping partition pins: payload north, amplitudes south, in the top's bit order
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]

# North edge. TX blocks come in and RX results go out here, bit by bit side by side as the
# top's strip carries them. The clock, reset, test controls and the broadcast enter at the
# middle, where the partition's clock tree starts.
set payload [interleave [port_bits tx_block_data] [port_bits rx_block_data]]
set half [expr {[llength $payload] / 2}]
set middle [concat \
  [port_bits tx_block_valid] [port_bits tx_block_engine] \
  [port_bits cfg_write_valid] [port_bits cfg_write_target] [port_bits cfg_write_addr] \
  [lrange [port_bits cfg_write_data] 0 31] \
  [port_bits core_rst_n] [port_bits test_mode] [port_bits core_clk] [port_bits scan_en] \
  [lrange [port_bits cfg_write_data] 32 63] \
  [port_bits cfg_engine_enable] [port_bits cfg_sram_enable] [port_bits cfg_busy] \
  [port_bits bist_run] [port_bits bist_done] [port_bits bist_fail] \
  [port_bits rx_block_valid] [port_bits rx_block_error]]
set north [concat [lrange $payload 0 [expr {$half - 1}]] $middle [lrange $payload $half end]]
place_pin_row $north north M5 $west $east

# South edge. TX amplitudes go out and RX amplitudes come in, amplitude by amplitude. Each
# scan chain's ports sit over the slab of flops that the chain covers, and the valids and
# engine select in the middle.
set amplitudes [interleave [port_bits tx_amp_data] [port_bits rx_amp_data]]
set chains [llength [port_bits scan_in]]
set slab [expr {[llength $amplitudes] / $chains}]
set south {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $slab}]
  set slab_pins [lrange $amplitudes $first [expr {$first + $slab - 1}]]
  set south [concat $south [lrange $slab_pins 0 [expr {$slab / 2 - 1}]]]
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == $chains / 2 - 1} {
    set south [concat $south [lrange $slab_pins [expr {$slab / 2}] end] \
      [port_bits tx_amp_valid] [port_bits rx_amp_valid] [port_bits rx_amp_engine]]
  } else {
    set south [concat $south [lrange $slab_pins [expr {$slab / 2}] end]]
  }
}
place_pin_row $south south M5 $west $east

check_all_pins_placed
