First synthesis
===============

The partition was synthesized at the slow corner from all three thresholds, with
inferred clock gates and register names kept. The first run, at the default effort,
gave 88,309 cells (20,115 flops, 13,805 um2 of cells) and an estimated worst slack of
-33 ps, on the matcher's level-3 products (``u_level3.products_index`` to
``partial_front``). The top, with the partitions as black boxes, gave 13,516 cells.

At high effort, with a 5% derate beyond the constraints for what layout loses, the
partition came to 85,016 cells (20,850 flops) and an estimated +3 ps, and the top to
12,634 cells. The other effort setting met 709 ps with 1 ps to spare at 83,488 cells,
and we kept the derate for margin.

====================  ==========  ==========  =============
run                   cells       flops       slack (est.)
====================  ==========  ==========  =============
partition, default    88,309      20,115      -33 ps
partition, high       85,016      20,850      +3 ps
top, black boxes      13,516      4,512       +4 ps
====================  ==========  ==========  =============

The partition is 2.2 times the plan's 39,000 cells. The specification's Size section
gives the cause (levels 3 to 5 computed from the flop tables in each engine, in both
directions) and records the count as the corrected planned size. A time-multiplexed
level 3 saved about 1,100 cells an engine but lost 22 ps, so it was not taken.

Not run here: placement (next record).
