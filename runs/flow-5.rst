Flow-5: corridor through the SRAM columns, deeper partition pins, hold first at the top
=======================================================================================

Both levels were rebuilt from the floorplan with the scripts of commit aee506b (RTL of the
freeze), the partition at eight cores (8 min 13 s to GDS) and the top at six (7 min 40 s).
Four changes against flow-4 (scripts of commit 5b70e1b):

- **Corridor** (commit d42d845). The partition's third whole sign-off run
  (`signoff-3 <signoff-3.rst>`_) put every setup and slew miss on nets that the router took
  round the end of an SRAM column pair. A count on flow-4's routed partition found 64 and
  85 nets with every pin beside the columns crossing the two pairs, at 140 to 170 um of
  wire each. M2 to M4 are blocked over an SRAM and M5 runs north to south, so a corridor
  of 20 rows (5.4 um, 112 M4 tracks) now crosses every column between the root and the
  level-2 tables. A run with the corridor alone ended at +4.5 ps of setup, TNS 0 and no
  slew misses in the flow, against -20.8 ps and TNS -115 ps on flow-4.
- **Pin depth and port registers** (commit adf53ba). In the top's DEF the router reaches a
  partition pin by a via from an M6 track 80 nm in from the partition's edge; the via's
  M5 enclosure reaches 27 nm past its centre, 11 nm past a pin four widths (96 nm) deep.
  The top built on the corridor partition had 20 such shorts. The pins are now eight
  widths (192 nm) deep; the partition's global route ended with a total overflow of 6,
  against 7 with four-width pins. The ECO stage also measures the port registers on the
  extracted wires against the mean clock arrival and puts a delay repeater ahead of the
  early ones (7 repeaters; port registers from -11.8 to +21.7 ps of the mean of 348.4 ps,
  by the flow's extraction).
- **Hold first** (commit 9c90ea2). On the corridor partition the top's route stage left
  hold at -26.6 ps and setup at -0.27 ps, because its last hold repair kept setup. The
  north inputs (320 ps input budget, -min 0) have no window for both: in that layout
  the early and late clock arrivals of one north pin register differ by 129 ps at SS and
  86 ps at FF. The last hold repair may now take setup slack.
- **Hold margin at the top** (commit aee506b). With hold first and no margin, the top's
  flow ended at hold +0.19 ps and setup -39.35 ps, but sign-off read hold -6.1 ps at FF
  at 55 north-input endpoints and setup -38.2 ps at 557 (``--only`` run at commit
  a761f06). The flow picks one reference register for the port budgets over both corners,
  and sign-off one a corner. The last hold repair now aims 10 ps past zero at the top.

=======================  ====================  ====================
figure (flow report)     flow-4 (5b70e1b)      flow-5 (a761f06)
=======================  ====================  ====================
partition setup          -20.8 ps, TNS -115    +0.22 ps, TNS 0
partition hold           +9.4 ps               +8.08 ps
partition slew misses    0 (flow)              0
partition router DRC     0                     0
top setup                -61.4 ps              -50.67 ps, TNS -9,405
top hold                 +0.04 ps              +9.98 ps
top router DRC           3 shorts on M5        0
=======================  ====================  ====================

The runs between flow-4 and flow-5, each from the floorplan at eight cores (the last top at
six), and the top's sign-off on each (``--only``, func/SS setup and FF hold):

========================================  ===============  =========================  =======================
scripts                                   partition flow   top flow                   top sign-off
========================================  ===============  =========================  =======================
flow-4 (5b70e1b)                          -20.8, TNS -115  -61.4 / +0.04, 3 shorts    -75.6 / met
corridor only (d42d845)                   +4.46, TNS 0     -0.27 / -26.59, 20 shorts  -1.3 / -32.1 (610 ends)
pins, port balance, hold first (a761f06)  +0.22, TNS 0     -39.35 / +0.19, 0          -38.2 / -6.1 (55 ends)
hold margin (aee506b)                     same layout      -50.67 / +9.98, 0          -48.5 / +1.6
========================================  ===============  =========================  =======================

The flow's numbers come from each level's 6_finish report (one extraction for both
corners); sign-off's own runs of these layouts are in `signoff-4 <signoff-4.rst>`_.
