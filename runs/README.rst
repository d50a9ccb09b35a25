Runs
====

Every run that decided something is a row here, failed ones too, with a short record
beside it. Slacks are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
uncertainty in, hold at the fast corner unless noted, and area is the standard-cell
area in um2 (the partition's SRAMs, 7,124 um2, aside). A dash means the stage does not
give that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - partition
     - 5db1e64
     - synthesis
     - -33 (estimate)
     - -
     - -
     - -
     - -
     - 13,805
     - `synthesis <synthesis.rst>`_
   * - synth-2
     - partition
     - 7c9f3ce
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 13,662
     - `synthesis <synthesis.rst>`_
   * - place-1
     - partition
     - f431d4d
     - placement
     - +17.2
     - 0
     - -
     - 0
     - -
     - 15,830
     - `placement-1 <placement-1.rst>`_
   * - place-1
     - top
     - f431d4d
     - placement
     - -73.7
     - -1,345
     - -
     - 0
     - -
     - 3,293
     - `placement-1 <placement-1.rst>`_
   * - place-2
     - top
     - c3fe4b7
     - placement
     - +30.4
     - 0
     - -
     - 0
     - -
     - 4,335
     - `placement-2 <placement-2.rst>`_
   * - signoff-1
     - partition
     - c3fe4b7
     - sign-off (GDS)
     - -299.6
     - -13,600
     - +2.3
     - 0
     - 0
     - 16,169
     - `signoff-partition-1 <signoff-partition-1.rst>`_
   * - scan-se
     - partition
     - 7e66178
     - clock tree (route failed)
     - -
     - -
     - -
     - -
     - 64 to 72
     - -
     - `scan-enable <scan-enable.rst>`_
   * - flow-1
     - partition
     - 76d677a
     - GDS
     - -10.1
     - -306
     - +9.6
     - 0
     - 0
     - 16,296
     - `flow-1 <flow-1.rst>`_
   * - flow-1
     - top
     - 76d677a
     - GDS
     - -71.7
     - -5,001
     - -52.2
     - 19
     - 7
     - -
     - `flow-1 <flow-1.rst>`_
   * - flow-2
     - partition
     - 138d912
     - GDS
     - -10.1
     - -306
     - +9.6
     - 0
     - 0
     - -
     - `flow-2 <flow-2.rst>`_
   * - flow-2
     - top
     - 138d912
     - GDS
     - -50.4
     - -2,469
     - -50.6 (SS)
     - 0
     - 8
     - -
     - `flow-2 <flow-2.rst>`_
   * - scan-se-2
     - partition
     - 138d912 with the hook after the floorplan
     - global route (GRT-0232)
     - -
     - -
     - -
     - 7% of the die
     - -
     - -
     - `scan-enable <scan-enable.rst>`_
   * - scan-se-3
     - partition
     - 54ea8a9
     - GDS
     - -20.4
     - -
     - +9.4
     - 0
     - 0
     - -
     - `scan-enable <scan-enable.rst>`_
   * - scan-se-3
     - top
     - 54ea8a9
     - GDS
     - -64.6
     - -
     - -48.2 (SS)
     - 0
     - 5
     - -
     - `scan-enable <scan-enable.rst>`_
   * - signoff-2
     - partition
     - 138d912 (layout of flow-2)
     - sign-off (GDS)
     - -6.0
     - -12.3
     - +9.5
     - 0
     - 0
     - 16,181
     - `signoff-2 <signoff-2.rst>`_
   * - power-1
     - both
     - 5ccce71
     - power windows on the final netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - `power-1 <power-1.rst>`_
   * - flow-3
     - both
     - 5ccce71
     - GDS
     - partition -20.4, top -64.6
     - -
     - +9.4, -48.2 (SS)
     - 0
     - 0, 5
     - -
     - `signoff-top-1 <signoff-top-1.rst>`_
   * - signoff-top-1
     - top
     - 5ccce71 (layout of flow-3)
     - sign-off (GDS)
     - -68.7
     - -22,690
     - -41.3
     - 0
     - 5 shorts, 8,538 deck markers
     - 6,232
     - `signoff-top-1 <signoff-top-1.rst>`_
   * - flow-4
     - both
     - 5b70e1b
     - GDS
     - partition -20.8, top -61.4
     - partition -115
     - +9.4, +0.04 (SS)
     - 0
     - 0, 3
     - -
     - `flow-4 <flow-4.rst>`_
   * - signoff-3
     - partition
     - 5b70e1b (layout of flow-4)
     - sign-off (GDS)
     - -14.4
     - -27.8
     - +8.0
     - 0
     - 0
     - -
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-top-2
     - top
     - 5b70e1b (layout of flow-4)
     - sign-off, ``--only`` (no drc)
     - -75.6
     - -28,890
     - met
     - 0
     - 3 shorts
     - -
     - `flow-4 <flow-4.rst>`_
   * - ci-1
     - both
     - 1b72f43
     - clean-clone CI, GDS and own checks
     - as flow-4
     - -
     - -
     - 0
     - 0, 3
     - -
     - `flow-4 <flow-4.rst>`_
   * - flow-5
     - both
     - aee506b
     - GDS
     - partition +0.22, top -50.67
     - partition 0, top -9,405
     - +8.08, +9.98
     - 6 (partition)
     - 0, 0
     - 16,114 (partition)
     - `flow-5 <flow-5.rst>`_
   * - signoff-top-3
     - top
     - aee506b (layout of flow-5)
     - sign-off, ``--only``; deck stopped at 413 of 696 windows
     - -48.5
     - -8,136
     - +1.6
     - 0
     - 0 shorts
     - -
     - `signoff-top-3 <signoff-top-3.rst>`_
   * - flow-5 trial
     - both
     - d42d845
     - GDS (corridor only)
     - partition +4.46, top -0.27
     - partition 0
     - +9.03, -26.59
     - 7 (partition)
     - 0, 21 (20 shorts)
     - -
     - `flow-5 <flow-5.rst>`_
   * - signoff-top-3 trials
     - top
     - d42d845 and a761f06 layouts
     - sign-off, ``--only`` slack (and clocks)
     - -1.3, then -38.2
     - -
     - -32.1, then -6.1
     - 0
     - -
     - -
     - `flow-5 <flow-5.rst>`_
   * - signoff-4 (first two tries)
     - partition
     - a761f06 and cf58cd5 (layout of flow-5)
     - whole sign-off, stopped by hand (stale pending rows), then ended by the OOM killer
     - met
     - 0
     - met
     - 0
     - -
     - -
     - `signoff-4 <signoff-4.rst>`_
   * - signoff-4
     - partition
     - aee506b (layout of flow-5)
     - whole sign-off; deck, timing audit, mutants, power and ir ended in errors (full disk, build time-out)
     - met
     - 0
     - met
     - 0
     - error
     - -
     - `signoff-4 <signoff-4.rst>`_
   * - unknowns-1
     - both
     - aee506b (netlists of flow-5)
     - four-state runs from an unknown start; power runs changed to start from it
     - -
     - -
     - -
     - -
     - -
     - -
     - `unknowns-1 <unknowns-1.rst>`_
   * - clock-1
     - top
     - f5ae8b2 (partition of flow-5)
     - flow-6's top: trunk drawn as 0.16 um M6 runs, eight stages, SLVT hold buffers; five trials
     - -0.23
     - -0.65
     - +10.47
     - -
     - 0
     - -
     - `clock-1 <clock-1.rst>`_
   * - signoff-top-4
     - top
     - f5ae8b2 (layout of clock-1, trial 4)
     - sign-off --only slack, electrical, clocks, crossings, routing; the trunk's runs read at the default width
     - -42.3
     - -17,540
     - -26.8
     - -
     - -
     - -
     - `signoff-top-4 <signoff-top-4.rst>`_
   * - signoff-5
     - partition
     - d40a5bf (layout of flow-5)
     - whole sign-off, alone on the machine, patience 2
     - met
     - 0
     - met
     - 0
     - 0
     - -
     - `signoff-5 <signoff-5.rst>`_
   * - ci-2
     - both
     - 4b56d35
     - clean-clone CI with its parts side by side, 36 minutes
     - +0.22 / -0.23 (top, listed)
     - 0 / -0.65
     - +8.08 / +10.47
     - -
     - 0
     - -
     - `ci-2 <ci-2.rst>`_
   * - signoff-top-5
     - top
     - 1ff13ff (layout of clock-1, trial 4)
     - sign-off --only drc; M6.W.2 gone, M4 markers all from the partition grid's SRAM supply landings
     - -
     - -
     - -
     - -
     - 5,689 (tool rows)
     - -
     - `signoff-top-5 <signoff-top-5.rst>`_
   * - views-1
     - both
     - d610f06 (layouts of clock-1, trial 4, and flow-5)
     - hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode
     - -
     - -
     - -
     - -
     - -
     - -
     - `views-1 <views-1.rst>`_
   * - eco-top-1
     - top
     - ecdeaad (flow-7: clock-1's trial 4 with the ECO stage)
     - threshold ECO with the constraints read after extraction; flat check counts from the top's own reference
     - +1.19
     - 0
     - +8.47
     - -
     - 0
     - -
     - `eco-top-1 <eco-top-1.rst>`_
   * - ci-3
     - both
     - 69a6dbc
     - clean-clone CI at flow-7, exit 0, 33 minutes; flat timing passes
     - +0.22 / +1.19
     - 0 / 0
     - +8.08 / +8.47
     - -
     - 0
     - -
     - `ci-3 <ci-3.rst>`_
   * - signoff-top-6
     - top
     - 1302d16 (flow-7, layout of eco-top-1)
     - whole sign-off run: 26 checks passed; slack and two M4 rules open (tool rows), levels and record failed on stale rows
     - -42.3
     - -17,520
     - -26.8
     - -
     - 5,689 (tool rows)
     - -
     - `signoff-top-6 <signoff-top-6.rst>`_
   * - engine-gate-1
     - engine
     - 14da22a
     - unit bench with its clock-gate check made an own check; the gate-open mutant fails it
     - -
     - -
     - -
     - -
     - -
     - -
     - `engine-gate-1 <engine-gate-1.rst>`_
   * - release-1
     - both
     - a5448c3 (flow-5 partition, flow-7 top, rebuilt)
     - release run from a clean checkout: partition SIGNOFF PASS (29 checks); top SIGNOFF FAIL on its two tool rows only (28 passed, levels and record among them)
     - +3.37 / -42.3
     - -
     - +7.69 / -26.8
     - -
     - 0 / 5,689 (tool rows)
     - -
     - `release-1 <release-1.rst>`_
   * - ci-4
     - both
     - a5448c3
     - clean-clone CI of the release commit, exit 0, 46 minutes beside the top's release run; 13 own checks pass, 15 bad inputs caught
     - +0.22 / +1.19
     - 0 / 0
     - +8.08 / +8.47
     - -
     - 0
     - -
     - `ci-4 <ci-4.rst>`_
   * - slack-retry-1
     - top
     - a5448c3 (release layout)
     - sign-off ``--only slack`` again on the release build: the same setup and hold misses, the trunk's run still read at 2,992 ohm against the flow's 822
     - -42.3
     - -
     - -26.8
     - -
     - -
     - -
     - `slack-retry-1 <slack-retry-1.rst>`_
   * - unit-benches-1
     - units
     - ee949e2 and the scripts of its next commit
     - the TAP, dematcher and top smoke benches under make, each passing and each caught on its bad input
     - -
     - -
     - -
     - -
     - -
     - -
     - `unit-benches-1 <unit-benches-1.rst>`_
   * - views-2
     - partition views
     - a5448c3 (release views)
     - the top's derates read against the views' checks in OpenSTA: checks unchanged by cell and net derates, so the partition's derates count once at the top
     - -
     - -
     - -
     - -
     - -
     - -
     - `views-2 <views-2.rst>`_
   * - ci-5
     - both
     - 87408c7
     - clean-clone CI, exit 0, 39 minutes on an idle machine; 16 own checks pass, 18 bad inputs caught
     - +0.22 / +1.19
     - 0 / 0
     - +8.08 / +8.47
     - -
     - 0
     - -
     - `ci-5 <ci-5.rst>`_
   * - ci-6
     - both
     - fd23bbe
     - clean-clone CI, exit 0, 30 minutes; 16 own checks pass, 18 bad inputs caught
     - +0.22 / +1.19
     - 0 / 0
     - +8.08 / +8.47
     - -
     - 0
     - -
     - `ci-5 <ci-5.rst>`_
   * - ci-7
     - both
     - 44e868e
     - clean-clone CI, exit 0, 29 minutes, with the unit benches' shared steps; 16 own checks pass, 18 bad inputs caught
     - +0.22 / +1.19
     - 0 / 0
     - +8.08 / +8.47
     - -
     - 0
     - -
     - `ci-5 <ci-5.rst>`_
   * - clock-2 partition
     - partition
     - 8e5c3ba
     - routed and finished, SLVT tree and gates; views' insertion 213-253 ps slow (302-361 before)
     - +4.78
     - 0
     - +9.55
     - -
     - 0
     - -
     - `clock-2 <clock-2.rst>`_
   * - clock-2 trial 1
     - top
     - 8e5c3ba (first form)
     - default-width trunk, SLVT taps; sign-off --only slack,clocks: clocks pass, setup -15.67 (runs drawn in one piece read 3 to 6 ps a stage slow) (WNS and hold: flow / sign-off)
     - +2.03 / -15.67
     - -
     - +3.67 / +0.09
     - -
     - -
     - -
     - `clock-2 <clock-2.rst>`_
   * - clock-2 trial 2
     - top
     - 8e5c3ba (first form)
     - runs drawn in 10 um pieces, BUFx5 and larger hold buffers; sign-off --only slack (WNS and hold: flow / sign-off)
     - +2.08 / -3.81
     - -
     - -7.54 / +0.30
     - -
     - -
     - -
     - `clock-2 <clock-2.rst>`_
   * - clock-2 trial 3
     - top
     - 8e5c3ba (first form)
     - three M6 spacings round the runs, last hold repair at 7 ps; sign-off --only slack (WNS and hold: flow / sign-off)
     - +2.02 / -3.34
     - -
     - -6.14 / +5.48
     - -
     - -
     - -
     - `clock-2 <clock-2.rst>`_
   * - clock-2 trial 4
     - top
     - 8e5c3ba
     - ECO margins 7 / 5 ps; sign-off --only slack passes, the slack row goes (WNS and hold: flow / sign-off)
     - +7.15 / +4.15
     - -
     - -6.14 / +1.94
     - -
     - 0
     - -
     - `clock-2 <clock-2.rst>`_
   * - clock-2 trial 5
     - top
     - b2f1430
     - route stage reads the constraints again before repair; sign-off --only slack and clocks pass (WNS and hold: flow / sign-off)
     - +2.82 / +3.75
     - -
     - +5.27 / +1.94
     - -
     - 0
     - -
     - `clock-2 <clock-2.rst>`_
   * - signoff-partition-2
     - partition
     - 8e5c3ba layout
     - whole sign-off twice: all checks but record, then SIGNOFF PASS with --record
     - +8.33
     - 0
     - +9.02
     - -
     - 0
     - 15,798
     - `signoff-partition-2 <signoff-partition-2.rst>`_
   * - ci-8
     - both
     - c1c4081
     - clean-clone CI, exit 2: flow-results (top's phantom output hold) and check-power (killed for memory beside a sign-off run)
     - -
     - -
     - -
     - -
     - 0
     - -
     - `ci-8 <ci-8.rst>`_
   * - ci-9
     - both
     - a0a5127
     - clean-clone CI, exit 0, 37 minutes, alone; 34 passed
     - +4.66 / +2.82
     - 0 / 0
     - +9.56 / +5.27
     - -
     - 0
     - -
     - `ci-8 <ci-8.rst>`_
   * - clock-2 top checks
     - top
     - b2f1430
     - sign-off --only ir,power,electrical on trial 5: all pass, IR 0.99 / 1.26% against 1.8%, 616.2 mW at TT
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock-2 <clock-2.rst>`_
   * - reset-repair-1
     - top
     - 6acc89e
     - RTL repair of three reset faults; three testbench runs fail before, pass after
     - -
     - -
     - -
     - -
     - -
     - -
     - `reset-repair-1 <reset-repair-1.rst>`_
   * - drc-landings-1
     - partition
     - 017863d
     - SRAM supply landings redrawn; flow's deck by hand on a six-SRAM clip: no M4.W.3, M4.S.2 or M4.S.3
     - -
     - -
     - -
     - -
     - 0
     - -
     - `drc-landings-1 <drc-landings-1.rst>`_
   * - signoff-partition-3 run 1
     - partition
     - 017863d
     - whole sign-off: electrical failed (slew 434 ps on a detoured net), 28 passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - `signoff-partition-3 <signoff-partition-3.rst>`_
   * - signoff-partition-3 run 2
     - partition
     - c2ea8ac
     - whole sign-off: power and ir ended in ERROR (activity build killed for memory), record missed power
     - -
     - -
     - -
     - -
     - 0
     - -
     - `signoff-partition-3 <signoff-partition-3.rst>`_
   * - signoff-partition-3 run 3
     - partition
     - c2ea8ac
     - whole sign-off, SIGNOFF PASS
     - +6.12
     - 0
     - +6.98
     - -
     - 0
     - -
     - `signoff-partition-3 <signoff-partition-3.rst>`_
   * - top trials 1-5
     - top
     - 6acc89e to 99c2221
     - flow and --only slack per trial; last: +0.15 / +1.35
     - -11.10 to +0.15
     - -
     - +1.35 to +4.45
     - -
     - 0
     - -
     - `signoff-top-7 <signoff-top-7.rst>`_
   * - signoff-top-7
     - top
     - 99c2221
     - whole sign-off with --record, SIGNOFF PASS
     - +0.15
     - 0
     - +1.35
     - -
     - 0
     - -
     - `signoff-top-7 <signoff-top-7.rst>`_
   * - ci-11
     - both
     - 90efa39
     - clean-clone CI, exit 0, 18 minutes, alone; 33 passed
     - +1.30 / +4.08
     - 0 / 0
     - +7.94 / +5.13
     - -
     - 0
     - -
     - `ci-11 <ci-11.rst>`_
   * - ci-12
     - both
     - a0aa358
     - clean-clone CI, exit 0, 20 minutes, alone; 33 passed
     - +1.28 / +4.08
     - 0 / 0
     - +7.94 / +5.13
     - -
     - 0
     - -
     - `ci-12 <ci-12.rst>`_
   * - signoff-top-8
     - top
     - 2dcfa74
     - ECO fills the sites of the hold buffers given back (596 empty spans to 0); whole sign-off with --record, SIGNOFF PASS
     - +0.15
     - 0
     - +1.35
     - -
     - 0
     - -
     - `signoff-top-8 <signoff-top-8.rst>`_
   * - ci-13
     - both
     - b9c06a5
     - clean-clone CI, exit 0, 23 minutes, alone; 34 passed
     - +1.28 / +4.08
     - 0 / 0
     - +7.94 / +5.14
     - -
     - 0
     - -
     - `ci-13 <ci-13.rst>`_
