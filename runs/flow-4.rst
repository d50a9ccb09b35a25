Flow 4: the partition's post-route ECO and the top's clock trunk
================================================================

Both levels were rebuilt from the floorplan with the scripts of commit 5b70e1b, at eight
cores for the partition (10 minutes with the ECO and the views) and six for the top (7.5
minutes). Two changes decide this run.

The partition's route stage stopped about 20 ps short of setup, at ends behind nets that
the detailed router takes round a pair of SRAM columns, 200 to 320 um of wire for 40 um of
span. Repair from the worst end changed nothing there. The new ECO stage holds those ends
out for its rounds and repairs every other path by sizing and threshold swaps on the
extracted wires, then routes the touched nets again. In this build it resized 412 cells
(306 threshold swaps, 71 up, 35 down) and cut the flow's TNS from -1,295 to -115 ps. The
worst end stays where the detour leaves it.

The top's stock tree had balanced its registers against the partitions' insertion delay
through 35 buffers in series. The top now has a trunk to the partitions' root gates with
its own registers on a tap beside each gate, as the specification's Clock skew section
describes. The flow's hold repair then closes, and the setup misses that remain are on the
north input ports.

=======================  ===================  ===================
item                     flow-3               flow-4
=======================  ===================  ===================
partition setup (flow)   -20.4 ps, TNS -1.37  -20.8 ps, TNS -0.12
                         ns                   ns
partition hold           +9.4 ps              +9.4 ps
partition router DRC     0                    0
top setup (flow)         -64.6 ps             -61.4 ps
top hold (flow)          -48.2 ps             +0.04 ps
top router DRC           5 shorts on M5       3 shorts on M5
=======================  ===================  ===================

The three shorts are the top's M5 line ends running 11 nm past the inner end of a
partition pin on its north edge, into the partition's blocked M5. A partition built with
pins eight M5 widths deep instead of four was stopped at detailed routing. Its global
route overflowed (3,704) and missed setup by 393 ps, against about 20 ps
before, and the cause was not found in the time left, so the pins stay four widths deep
and the shorts stay open.

Sign-off of the top
-------------------

The sign-off command ran on flow-4's top with ``--only slack,electrical,clocks,crossings,routing``
at four cores (out of ``build/so/top2``), beside the partition's whole run on the GDS that
the top holds (runs/signoff-3.rst). Power, ir and levels need that run's result and were
left out, and so was drc, which takes about two hours at the top.

::

    PASS  crossings    12 of 12 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 712 s
    OPEN  slack        59 of 63 items passed, 714 s
          fail setup/func/SS: -0.075649 ns (at least 0), tx_in_data[35] to u_pins.beat_data[35]$_DFF_P_/D;
               817 of 15567 endpoints miss, by 28.89 ns in all
          fail min_period/func/SS: -0.020877 ns (at least 0), g_partition[0].u_partition/core_clk
    OPEN  routing      4 of 5 items passed, 1732 s
          fail rules/Short/M5: 3 in routing/violations.txt: _06444_ and inst:g_partition[1].u_partition
               at 248.316 159.738 um, ...
    PASS  clocks       24 of 24 items passed, 2118 s
          port_skew/func/SS/core_clk: 0.017979 ns (at most 0.03545), u_pins.rx_beat_amp[257]$_DFF_P_/CLK
               at 0.9798, mean 0.9978; 0 of 1428 port registers over

==========================  ======================  ======================
item                        signoff-top-1 (flow-3)  this run (flow-4)
==========================  ======================  ======================
setup, func/SS              -68.7 ps, 714 ends      -75.6 ps, 817 ends
hold, FF                    -41.3 ps, 457 ends      met
setup, shift/SS             -240.4 ps, 6 ends       met
crossings                   fail (96 scan inputs)   pass
port-register spread, SS    passes                  18.0 ps, 1,428 registers
==========================  ======================  ======================

After the partition's whole run had ended, ``--only power,ir,levels`` ran on the same top
(out of ``build/so/top3``), with that run's result linked where the command looks for it::

    PASS  power        4 of 4 items passed, 389 s
          note: each shaping_partition counts with the 70.08 mW of its own run
    PASS  ir           2 of 2 items passed, 1276 s
          drop/VDD: 0.94771 % (at most 1.8), 6.63 mV at clkbuf_0_clock_tap_3_net (803.844, 161.19)
          drop/VSS: 1.1401 % (at most 1.8), 7.98 mV at clock_trunk_2_0_1 (349.164, 162)
    FAIL  levels       0 of 1 items passed, 0 s
          fail shaping_partition: build/signoff/shaping_partition/report.json says FAIL
    figures: power_mw=599.65

The top draws 599.7 mW at TT on the workload, 560.6 mW of it in the eight partitions, and
its static drop from the bump sites stays under 1.8% on both rails. Levels fails because
the partition's own run failed (runs/signoff-3.rst).

Every setup miss is on a north input port into the pin registers. A port's budget counts
from a reference register, and the timer gives a path from a port no common-clock credit,
so 5% OCV on about 1 ns of clock on each side comes off the 320 ps budget. A trial build
on the partition's flow-3 views read -19.4 ps here. That this build reads -75.6 ps with
the ECO's views was not analysed. Lower insertion at the port registers is the next step.

Trials that decided the scripts
-------------------------------

These ran in trial builds of the same RTL, from the saved stage databases, and none of
them was kept whole. Figures are from the flow, at SS, and from sign-off where it ran.

=========================================  ==============================  ==============================
trial                                      result                          decision
=========================================  ==============================  ==============================
top trunk balanced at CTS only             setup -241.6 ps, hold -97.1 ps  the tap delays are set again
                                           (flow); routed top tree 70 ps   on extracted wires after
                                           faster and trunk 105 ps slower  routing
                                           than estimated
top trunk with delays set after routing,   setup -84.6 ps, hold +0.08 ps   the top's registers move onto
registers on the builder's own tree        (flow); sign-off setup -101.4   taps at the trunk's ends, so
                                           ps at 1,938 ends, no common     top to partition paths share
                                           clock credit between levels     their clock
top registers on the trunk's taps,         sign-off setup -19.4 ps at 198  kept (commit 5b70e1b)
partition views of flow-3                  ends, hold -35.3 ps at FF
double-width rule on the trunk             the router tapered every        default width, double spacing
                                           segment, 105 ps slower
partition ECO by repair_design             setup -194 ps after rerouting   sizing and threshold swaps
                                                                           only
partition ECO, a buffer halfway along      slew pins 22 to 3, setup -258   not kept: the new nets
each detoured net                          then -148 ps                    detoured as far again
partition ECO with routing capacity        setup -111 ps after the ECO,    not kept
taken out of the gaps between SRAMs        72 nets still detoured
=========================================  ==============================  ==============================

Clean-clone CI run
------------------

``.ci/run`` ran from a clean clone at commit 1b72f43 with an empty HOME and an empty build
folder, and passed (exit 0) in 78 min 54 s, on a machine shared with two sign-off runs.
It rebuilt both levels with the same database hashes after the tree, routing and fill as
this record's layouts, so the later commits, which only share code between scripts,
change no layout. Its own checks measured idle power at 5.1% and partial load at 44.3% of
476.26 mW on these netlists, no SRAM enabled in idle, and 48 of 120 at partial load, all
on engines 0 and 1. Every check was seen to fail on its bad input (13 caught, 0 missed).
