Signoff-top-6: the top's whole run on flow-7
============================================

``signoff run signoff/kpalime_dm.toml -j 5`` on flow-7's top (runs/eco-top-1.rst) with
flow-5's partition inside, at commit ecdeaad's layout (checkout 1302d16), 23 December 19:11
to 22:34. The partition's whole run on the same GDS (runs/signoff-5.rst, SIGNOFF PASS) was
given to the command under build/signoff. The clean-clone CI of runs/ci-3.rst ran beside
it for half an hour. The deck took 12,161 s of the run, on 696 of 3,477 windows at five
cores. Verdict lines::

    PASS  size, structure, design, equiv, placement, crossings, grid, rtl, parasitics,
          electrical, corners, bench, macros, power, coverage, gatesim, mutants, ir,
          exceptions, constrained, clocks, sdc, lvs, routing, goals, lock (26 checks)
    OPEN  slack        55 of 63 items passed
    OPEN  drc          3 of 5 items passed (rule/M4.S.2 120, rule/M4.W.3 5569)
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row kpalime_dm:levels: remove the row
    FAIL  record       20 of 26 items passed
    SIGNOFF FAIL kpalime_dm (not signed off): 26 passed; failed: levels, record; open: drc, slack

Figures
-------

===========================================  ==========================================
power (workload, TT)                         610.02 mW: 566.29 in the eight partitions
                                             (70.79 each, from their own run), 43.73 in
                                             the top's cells, of which clock 18.53
IR drop at full load                         VSS 1.36% (9.54 mV), VDD 1.20% (8.41 mV),
                                             limit 1.8%
core clock at the top's registers, SS         1,064.6 ps mean arrival, skew 59.0 ps
port registers from their mean                25.7 ps, limit 35.45
gate-level runs                               18 of 18
mutants                                       93.3% caught, 95.0% in control
coverage                                      lines 99.5%, branches 97.9%
setup, SS / hold, FF                          -42.3 ps at 684 / -26.8 ps at 214 endpoints
deck markers judged                           5,689, all of M4.W.3 and M4.S.2
===========================================  ==========================================

The levels check found the partition's passing run on the same GDS and RTL, and its only
failure is the pending row that said it would not, which is now removed. The record check
failed because the figures in runs/signoff.csv came from earlier layouts: power was not
recorded at all, setup moved from the recorded -240.4 ps to -42.3 ps, and cell area,
synthesis cells and the idle window moved by more than 2%. A run with
``--only bench,design,structure,size,power,slack --record`` renews them (below).

Before and after
----------------

=========================  =====================================  ==========================
check                      flow-6 (signoff-top-4, -5, --only)     flow-7 (this whole run)
=========================  =====================================  ==========================
slack, setup SS            -42.3 ps, 685 endpoints                -42.3 ps, 684 endpoints
slack, hold FF             -26.8 ps, 214 endpoints                -26.8 ps, 214 endpoints
drc                        5,569 M4.W.3, 120 M4.S.2               the same
power, ir, gatesim         not run                                pass (610.02 mW, 1.36%)
mutants, levels            not run                                pass; levels on its row
=========================  =====================================  ==========================

Slack and the deck
------------------

Slack fails as in runs/signoff-top-4.rst and for the same reason: the command's extraction
takes M6's resistance per length from the kit's RC rules, which hold one width a layer, so
the trunk's 0.16 um runs read as 0.032 um wire, the trunk ends at 711 ps instead of about
430, and the whole clock comes out 1,065 ps late at the port registers instead of 788. The
flow's own timing of flow-7, with the constraints read after its extraction, stands in:
setup +1.19 ps, hold +8.47 ps (runs/eco-top-1.rst, repeated in runs/ci-3.rst), and flat
timing through both levels passes (runs/ci-3.rst).

The deck's markers are the same as on flow-6 (runs/signoff-top-5.rst), as the ECO changed
only thresholds. ``make check-drc-sram`` on this run's deck output::

    pass drc-sram M4.W.3: 5569 markers, each inside one of 120 SRAM outlines
    pass drc-sram M4.S.2: 120 markers, each inside one of 120 SRAM outlines

The check tests only that each marker lies inside an SRAM outline, and that does not tell
them from the project's own wiring there. The markers come from the partition grid's
landings on the SRAMs' M4 supply pins (runs/signoff-top-1.rst), though both stayed 'tool:'
rows in signoff/pending. The pending row of the levels check is removed.

Record
------

``signoff run signoff/kpalime_dm.toml --only bench,design,structure,size,power,slack --record
-j 8`` (12 minutes) and ``--only placement --record -j 4`` on the same layout wrote flow-7's
figures into runs/signoff.csv: power 610.021 mW (new), setup -0.042286 ns, hold
-0.026805 ns, synthesis cells 16,786, cell area 7,113.25 um2 and the idle window's end at
2,297.1 ns. Both ended SIGNOFF PARTIAL, the first with slack open as above. A whole run on
this record was not made, so the record check's pass is not shown by a run.
