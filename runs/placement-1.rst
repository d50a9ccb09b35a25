First placement of both levels
==============================

Both levels were placed at the slow corner with scan flops, clock gates, 5% OCV and
the uncertainty, with ideal clocks. The partition (218.16 x 142.56 um, 60.6% starting
utilization, 76% after placement and repair) met with +17.2 ps. Global route showed
no overflow at either level.

The top (1,827.36 x 182.52 um) missed by 73.7 ps, with 62 failing endpoints and a TNS
of -1,345 ps. Two causes showed in the paths:

* ``u_tx_distributor.second_engine[5]`` to ``u_pins.ready_register`` took 732 ps through
  six OA33 gates. The ready register evaluated the engine choice and the slot counts in
  one cycle.
* The configuration broadcast into partitions 0 and 7 came from registers at each half
  of the die, about 740 um away, and missed by about 62 ps at placement and 195 ps after
  global route.

The fix was in the RTL (commit 5e13057). Ready now reads four flags that are registered
one cycle early, one for each class of partitions, and the broadcast, enables, BIST
levels and resets go through a register at each half and one at each quarter of the
die. The synthesis estimate of the top then met with +2 ps, and all nine bench runs
still pass with unchanged latencies.

=========  ===========  ===========
level      WNS before   WNS after
=========  ===========  ===========
top        -73.7 ps     next placement
=========  ===========  ===========

The partition's placement used eight scan chains of 2,607 flops, which the floorplan
check failed against the limit of 2,000 a chain. The package now gives twelve chains.

Not checked in this run: the clock tree, hold, and routing.
