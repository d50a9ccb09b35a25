# Take copies beside the handshake pins
#
# Each of the four copies of the take (u_pins.slot_taken) feeds the clock gates of one quarter
# of the edge, and the placer puts each beside its gates, up to 400 um from tx_in_valid. That
# port path then has to carry the port budget, the wire and the skew of an early tap against
# the late reference register, while the copy's own output has about 200 ps to spare. A copy
# placed further than TAKE_COPY_REACH from the ready register moves beside it after global
# placement, with the gate at its D input, and detailed placement legalizes them there. The
# nearer copies stay, because each one moved adds a load to the take net at the pin.
set block [ord::get_db_block]
set anchor ""
foreach inst [$block getInsts] {
  if {[string match {u_pins.ready_register*} [$inst getName]]} {
    set anchor $inst
  }
}
if {$anchor eq ""} {
  utl::error FLW 930 "no ready register to place the take copies beside"
}
lassign [$anchor getLocation] x y
set reach [expr {round($::env(TAKE_COPY_REACH) * [$block getDefUnits])}]

set moved {}
foreach inst [$block getInsts] {
  if {![string match {u_pins.slot_taken*} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] copy_x copy_y
  if {abs($copy_x - $x) + abs($copy_y - $y) <= $reach} {
    continue
  }
  lappend moved $inst
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend moved [$iterm getInst]
    }
  }
}
foreach inst [lsort -unique $moved] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 932 "take copies and their D gates moved beside the ready register: [llength [lsort -unique $moved]] cells"
