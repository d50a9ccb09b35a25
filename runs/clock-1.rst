Clock-1: the top's trunk drawn wide, a repeater per branch, SLVT hold buffers (flow-6's top)
============================================================================================

The top was rebuilt from the floorplan on the partition of runs/flow-5.rst (unchanged) with the
scripts of commit f5ae8b2, at four cores. The cause worked on is the specification's Ports
bound: with a hold delay k times slower at SS than at FF, a north input meets setup at SS and
hold at FF only while g_SS + k g_FF <= 331 - 19 k, where g grows with the latency L at the port
registers (about 0.1 L with the 5% derates). Flow-5's top had L = 970 ps at SS and k = 2.4 on
its worst north input, and missed setup by 48.5 ps in sign-off with hold met.

Latency split
-------------

Arrivals at SS, early:late in ps, from the flow's 6_final.odb, read with the kit's SS views
and the partition's slow view; flow-5 with sign-off's parasitics (runs/signoff-top-3.rst),
flow-6 with the flow's own extraction (sign-off's figures for flow-6 follow below).

==========================================  =================  =================
point                                       flow-5             flow-6
==========================================  =================  =================
trunk at the middle (913 um from the port)  308 : 349          177 : 199
trunk ends (root gates, taps)               563-570 : 638-646  377-385 : 424-433
partition clock pins                        594-601 : 674-682  423-434 : 477-489
taps, after their delay chains              653-705 : 742-802  523-566 : 592-641
top pin registers, mean (1,426)             970                788
==========================================  =================  =================

The trunk went from 17 stages of 114 um at M6's default width (about 37 ps a stage at SS) to
eight stages of at most 230 um on 0.16 um runs: 605 ps to 404 ps at its ends (mean of early
and late). The partition's tree and the tap delay chains are unchanged in kind; the chains
grew by one or two BUFx2 where the tap trees came out shorter.

Trials
------

All from the same placement scripts; figures are the flow's at SS (setup) and FF (hold).

=====  =================================================  ===============  ===============================
trial  trunk                                              partitions' mean result
=====  =================================================  ===============  ===============================
0      flow-5: 0.032 um, BUFx12f every 114 um, 17 stages  946.5 ps         setup -50.67, TNS -9,405
1      0.16 um runs, BUFx16f every 228 um, 9 stages,      847.6 ps         setup -25.92 (north inputs),
       one repeater driving both runs at each split                        TNS -521
2      0.288 um runs, BUFx24 at the splits                -                164 shorts on M6 with the
                                                                           grid's M5-M8 via stacks on the
                                                                           fourth level's track; not kept
3      0.16 um, each branch its own first repeater,       789.1 ps         setup -4.74 at a root gate's
       8 stages; SLVT-only hold buffers                                    enable, north inputs met
4      as 3, and the root gates' enable registers         787.4 ps         setup -0.23 (rx_in_amp[316]),
       placed at the gate with their buffers                               TNS -0.65, hold +10.47
A      as 4, each run drawn as a rectangle of the net's   -                20 islands in the router, the
       wire instead of a path under the rule                               extraction refused the layout
B      as 4 at the default width: BUFx12f every 114 um,   924.3 ps         setup -50.28, TNS -1,616,
       15 stages, SLVT hold buffers                                        hold +9.61
=====  =================================================  ===============  ===============================

Trial 4 is flow-6's top. Trial B shows that the SLVT hold buffers alone do not close the north
inputs at the old latency; the latency cut is needed.

Trial 3's miss was partition 0's root-gate enable: its register sat 215 um away, beside
partition 1, because placement's repair had put buffers between it and the OR gate ahead of
the clock gate, and the script that moves the enable cells to the gate stopped at the first
buffer. It now follows buffers and inverters back to the register (root_gates.tcl).

The router kept the drawn runs: 0 violations after detailed routing in trials 1, 3 and 4.
With the drawn wire the flow's extraction gives a 228 um stage about 15 to 18 ps of wire delay
at SS, which is the width's low resistance; a run read at the default width would give about
three times that (design review, case 3.2).

Sign-off
--------

The sign-off command's run on trial 4 (runs/signoff-top-4.rst) passed electrical, clocks,
crossings and routing and missed slack: setup -42.3 ps at 685 endpoints and hold -26.8 ps at
FF at 214. It read the trunk's runs at M6's default width (2,992 ohm for the 224.6 um run of
clock_trunk_1_net, against 822 ohm in the flow's extraction), although the DEF gives them the
0.16 um rule and the GDS holds them 0.16 um wide. In its reading the trunk ends at 711 ps
(late, SS), slower than flow-5's 646 ps, since the stages are twice as long. This stands in
signoff/pending as a 'tool:' row, with the flow's timing of its own extraction in its place.
