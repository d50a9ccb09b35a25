Clock-2: the clock shortened for sign-off's reading
===================================================

Release 1.0 signed off the partition but not the top: sign-off's extraction read the top's
0.16 um trunk runs at M6's default width, and in that reading the north inputs missed setup by
42.3 ps and hold by 26.8 ps (runs/slack-retry-1.rst). This run worked on the cause that none of
the three earlier trunk designs touched, the latency below the trunk, and drew the trunk at the
width that sign-off reads. Everything here was built from commit a07b823 with the changes of
8e5c3ba, on eight cores for the flows and six for sign-off.

Where the window went in release 1.0
------------------------------------

Per-port timing on sign-off's own parasitics and effective SDC of the release layout (an
OpenSTA session of ours on the slack-retry-1 files, one corner a session), with W =
(setup at SS - 5) + 1.95 (hold at FF - 5) in ps:

=====================  ==============  ===============  =========================
inputs                 worst W         median W         worst setup / hold
=====================  ==============  ===============  =========================
north (322 ports)      -89.8           -43.6            -41.9 / -26.8
south (385 ports)      -43.9           -12.3            -39.3 / -5.6
=====================  ==============  ===============  =========================

The worst north input's W of -90 is tx_in_config, whose path passes a NAND2 and an AND5; the
data inputs reach -77. A negative W means that no hold delay meets both checks.

Estimate and review
-------------------

The first estimate took 13% of the latency as the late-to-early difference and promised W of
-20 to +5. The review (design review, cases 4.1 to 4.9) showed that the difference is 10% plus
each path's own offset, that the trunk and partition figures came from different readings,
and that at FF the SLVT tree saves only about 0.37 of its SS saving. Its corrected estimate
left the worst north input at W = -45, so no figure was taken from an estimate after that:
every trial below was read by sign-off itself.

Partition tree
--------------

Tree builder trials on the placed partition, latency at SS by the builder's own report:

=====  ==========================================================  ===============  ========
trial  buffers, gates, clustering                                  latency          buffers
=====  ==========================================================  ===============  ========
T0     LVT BUFx12f, RVT gates (release 1.0)                        340.4 - 367.5    1,130
T1     SLVT BUFx12f, BUFx16f root, SLVT gates                      242.5 - 262.4    515
T2     as T1, -max_slew 55                                         230.6 - 259.9    475
T3     as T1 with BUFx16f in the list, BUFx24 root                 259.8 - 276.6    585
T4     as T1, clusters of at most 60 um                            235.4 - 254.3    597
T5     as T4, clusters of at most 40 sinks                         249.5 - 266.8    498
T6     as T4 with a BUFx12f root                                   240.6 - 259.5    561
T7     as T4, -load_ratio 0.8                                      241.2 - 264.4    581
=====  ==========================================================  ===============  ========

T4 was kept. In the latest clock path the clock pin reaches the engine gate through three
buffers (94 ps late, SS) and the inferred gate through four more (110 ps). The routed
partition's views give an insertion of 213.35 to 253.45 ps slow and 142.49 to 172.73 ps fast,
against 302.52 to 361.13 and 181.25 to 230.88 in release 1.0. The flow closed at setup
+4.78 ps and hold +9.55 ps after its ECO.

Top trials
----------

Each trial is the whole top flow from the floorplan on this partition, then
``signoff run signoff/kpalime_dm.toml --only slack`` (trial 1 with ``clocks`` too) with its
own ``--out``. Flow figures are the ECO stage's, on the flow's extraction; the trunk's end is
sign-off's late arrival at SS.

=====  ===========================================  ===============  ===============  ========
trial  change                                       flow setup /     sign-off setup   trunk
                                                    hold, ps         / hold, ps       end, ps
=====  ===========================================  ===============  ===============  ========
1      default-width trunk, 15 SLVT BUFx12f         +2.03 / +3.67    -15.67 / +0.09   641.6
       stages, SLVT taps, chains and gates
2      runs drawn in 10 um pieces; hold repair      +2.08 / -7.54    -3.81 / +0.30    591.6
       from BUFx5 and larger SLVT buffers
3      three M6 spacings around the runs; last      +2.02 / -6.14    -3.34 / +5.48    -
       hold repair at 7 ps, not 10
4      ECO margins of 7 ps setup and 5 ps hold      +7.15 / -6.14    +4.15 / +1.94    588.0
5      route stage reads the constraints again on   +2.82 / +5.27    +3.75 / +1.94    588.0
       the extracted wires before its repair
=====  ===========================================  ===============  ===============  ========

Trial 1 read 17.7 ps worse in sign-off than in the flow. The two extractions agree on each
trunk net's total resistance within 1% and on its capacitance within 5 to 10%, and OpenSTA
on the flow's SPEF gives the flow's stage delays, so the SPEF was the cause. Sign-off's
extraction gives each drawn run one resistor: ``clock_trunk_4_net`` has 1,310 ohm in one
piece, with 4.45 fF at its near end and 7.67 fF at its far end, where the flow's extraction
has 25 pieces of 48.5 ohm. Stages after the first read 3 to 6 ps slower in that form
(``clock_trunk_5``: 43.0 against 37.4 ps, late, SS), 81 ps over the trunk. Drawn in pieces of
at most 10 um, the runs read as a distributed line in both, and trial 2 gained 11.9 ps.

In trials 2 and 3 the per-port tables (as above, on each trial's sign-off files) leave the
data inputs within 1.2 ps of the flow, but the handshake inputs 4 to 7 ps worse in sign-off on
both checks (trial 3: tx_in_valid setup +7.09 in the flow, +0.2 in sign-off; hold +4.6 and
+7.6 at different registers). Two causes were found. The trunk still reads about 3.5% slower
in sign-off at FF (clock_trunk_3_3_0 at 390.4 ps against 377.1), which is its extra coupling.
And the flow's session holds both corners, so its reference register for the port budgets is
a compromise between sign-off's two picks. Trial 3 widened the runs' spacing and lowered the
last hold repair's aim, and trial 4 gave the ECO margins that cover the measured difference.

============================  ==========================  ==========================
trial 3, sign-off's files     north inputs                south inputs
============================  ==========================  ==========================
worst W                       +0.2 (tx_in_valid)          +55.1
median W                      +42.7                       +74.7
worst setup / hold            -3.0 / +6.1                 -0.2 / +26.8
============================  ==========================  ==========================

Trial 4's sign-off slack check passes: setup +4.15 ps at SS (tx_in_data[164]), hold +1.94 ps
at FF (tx_in_valid), with the command's note that nothing fails under the pending slack row,
which is removed. Trial 1's ``clocks`` check passed (24 of 24). The ECO's setup swaps (559
cells to a faster threshold) took tx_in_valid's window from +0.2 to -5.1:

============================  ==========================  ==========================
trial 4, sign-off's files     north inputs                south inputs
============================  ==========================  ==========================
worst W                       -5.1 (tx_in_valid: setup    +46.7
                              +5.7, hold +1.9)
next worst W                  +11.4 (tx_in_data[11])      +52.8
worst setup / hold            +4.5 / +1.9                 +5.4 / +23.2
============================  ==========================  ==========================

CI on trial 4's scripts (ci-8, commit c1c4081) failed the project's flow-results check: the
flow's last report ended at hold -6.14 ps at the north outputs with no pending row. The route
stage had repaired hold to +9.37 ps against the reference register picked at the tree, and
the ECO, which picks it again on the extracted wires as sign-off does, then read -6.14 ps:
the pick moved the outputs' hold by 15 ps. Trial 5 reads the constraints again before the
route stage's repair, and the flow ends clean. Its sign-off slack check passes (setup
+3.75 ps at tx_in_valid, hold +1.94 ps), and it is the layout that the later records use.

Other targets on trial 4
------------------------

=====================================  ===============  ===============
check (make target)                    release 1.0      trial 4
=====================================  ===============  ===============
SLVT share (check-slvt)                15.88%           18.93%
flops behind gates (check-gating)      99.20%           99.20%
flat spread, SS / FF (check-flat)      63.3 / 55.6 ps   43.9 / 38.4 ps
flat worst setup inside the top        -                +9.9 ps
=====================================  ===============  ===============

What is not met or not explained
--------------------------------

* Margins of 5 ps on both checks at every north input are not reached: tx_in_valid has setup
  +3.75 ps and hold +1.94 ps in trial 5, a window 6.7 ps short of that bar (5.1 ps in trial 4,
  0.2 ps above it in trial 3). Every other input has W of +11.3 ps or more in trial 5.
* The flow reads hold at the north outputs (rx_out_data[222]) at -6.18 ps in trials 3 and 4,
  where sign-off's worst hold at FF is +1.94 ps. The cause is the timers, not the layout: with
  our constraints sourced on sign-off's own database and FF parasitics, OpenSTA times that
  output's hold against the reference register's early arrival (556.6 ps) and gives +48.09 ps,
  while the flow's timer takes its late arrival less a common-path credit (618.2 - 24.8 ps).
  Putting sign-off's reference register into the flow's session left it at -8.01 ps, so the
  pick is not the cause. The flow therefore repairs output hold that sign-off does not see:
  the ECO's 25 hold swaps in trial 4 slowed output buffers. Inputs agree between the two.
* The estimate of the split was pessimistic by about 45 ps of W (design review, case 4.4);
  the offsets that fell are measured per trial, not predicted.

Pictures
--------

runs/kpalime_dm_final.png and runs/shaping_partition_final.png are drawn again from trial 5's
top GDS and this partition's GDS, with the commands given in runs/eco-top-1.rst.

Top's IR, power and electrical checks
-------------------------------------

After the landing, ``signoff run signoff/kpalime_dm.toml --only ir,power,electrical -j 8`` on
trial 5's layouts (20:35 to 20:53, alone): all three pass. IR drop at 1.25 times full load is
0.991% on VDD and 1.2604% on VSS against 1.8% (release 1.0: 1.20% and 1.36%), the workload
power of the whole block 616.2 mW at TT with 100% of pins annotated, and every slew,
capacitance and fanout item passes. The deck, LVS and the rest of the top's checks were not
run.

Sign-off report lines
---------------------

Trial 5, ``--only slack`` (410 s) and ``--only clocks`` (2,630 s, beside the partition's run)::

    PASS  slack        63 of 63 items passed, 410 s
    figures: period_ns=0.709 setup_slack_ns=0.00375 hold_slack_ns=0.00194
    PASS  clocks       24 of 24 items passed, 2630 s

Trial 5, ``--only ir,power,electrical``::

    PASS  electrical   19 of 19 items passed, 313 s
    PASS  power        4 of 4 items passed, 324 s
    PASS  ir           2 of 2 items passed, 1084 s
    ir drop/VDD pass 0.991 % (at most 1.8), 6.94 mV at clkbuf_leaf_14_clock_tap_2_net (676.026, 175.77)
    ir drop/VSS pass 1.2604 % (at most 1.8), 8.82 mV at clock_trunk_3_4_0 (1142.96, 162)

Release 1.0's figures for the same checks are in runs/release-1.rst and runs/slack-retry-1.rst.
