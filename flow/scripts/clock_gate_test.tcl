# Test enables of the clock gates that synthesis inferred
set block [ord::get_db_block]
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net eq "NULL"} {
  utl::error FLW 931 "test_mode drives no net"
}

# Synthesis ties the test enable of each gate it infers low, so scan shift would stop at those
# gates. Every gate's SE is moved to test_mode, and tie cells that then drive nothing go.
set moved 0
set kept 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq $test_net} {
    continue
  }
  # Gates that the RTL instantiates already take test_mode, by now through the input buffer.
  set tie ""
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
      }
    }
  }
  if {$tie ne "" && ![string match "TIE*" [[$tie getMaster] getName]]} {
    incr kept
    continue
  }
  if {$tie ne ""} {
    lappend ties $tie
  }
  $enable_pin disconnect
  $enable_pin connect $test_net
  incr moved
}

set removed 0
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach pin [$tie getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    incr removed
  }
}
utl::info FLW 933 "$moved clock gates now take test_mode, $removed tie cells removed, $kept driven already"
