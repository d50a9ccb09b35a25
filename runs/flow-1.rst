Both levels through the whole flow
==================================

With the settings of commit 76d677a both levels run from synthesis to GDS at eight
threads, the partition in about 12 minutes and the top in about 8 once the stages keep
the copied netlist. Two runs of the partition at eight threads gave the same layout.

=========  ========  =========  =========  =====================  =========
level      setup     TNS        hold       router violations      SLVT
=========  ========  =========  =========  =====================  =========
partition  -10.1 ps  -306 ps    +9.6 ps    0                      11.5%
top        -71.7 ps  -5,001 ps  -52.2 ps   7 (shorts on M5)       21.9%
=========  ========  =========  =========  =====================  =========

Slacks are the flow's own finish reports at SS, with the routed wires extracted. What
decided the partition's result:

* The SRAMs stay on their engine's register tree behind the wrappers' gates. Taking
  their clock pins off during the tree, as is usual for macros, clocked each SRAM about
  60 ps after its registers and cost about 50 ps of setup.
* The 3,812 clock gates that synthesis inferred are sized to x4 before the tree, which
  cut the tree from 4,721 buffers to about 900.
* Engine regions hold each engine's logic beside its SRAM column during global
  placement. Without them one engine's logic landed beyond the next SRAM pair and global
  routing read -339.8 ps.
* Clock nets route without the double-spacing rule, which had made two trunks detour to
  three times their length.
* Setup is repaired on the extracted wires after routing, in up to three rounds with an
  incremental route each, because global-route estimates missed the routed partition by
  60 to 180 ps either way.

The top's tree is the stock one. It reaches the partitions' clock pins at 780 to 830 ps
and then delays the top's own registers to about 1,140 ps to match the partitions'
inner latency, so the pin registers miss setup and the hold repair inserts 5,574
buffers. The planned trunk, with each root gate beside its partition's clock pin, is
the next step. The 7 shorts sit at partition pins on the partitions' north and south
edges.

At placement, the flow's repair session reads +12.4 ps (partition) and +37.0 ps (top),
while the stock report of the same placement reads -108.9 ps (partition, an SRAM read to
the BIST compare) and -458.5 ps (top). We have not yet found why these two reports
differ.

Not run on this layout: the whole sign-off command (its first run is in
signoff-partition-1.rst, on the layout of commit c3fe4b7).
