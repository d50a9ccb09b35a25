# Scan flops in place of plain flops
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives no net"
}

# Every synchronizer is a sync_cell, whose first flop is its stage1 register. That flop stays
# off the chains, where the crossing check would see a chain end on it.
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# SDFH and SDFL have the same D to QN function as DFFHQN and DFFLQN, with SE and SI added.
# Flops with an asynchronous set or reset (the TAP's reset flops) have no scan twin and stay
# off the chains too.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  if {[first_stage $inst]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
utl::info FLW 923 "$swapped flops replaced by scan flops, $kept synchronizer first stages kept"
