Release-1: release 1.0 from a clean checkout
============================================

The release run of commit a5448c3: a fresh clone of the repository into an empty folder
beside the specification's lock, with its build folder linked to an empty cache folder and
the shell started with ``env -i`` and an empty HOME. One script ran, in order::

    make gds-partition views-partition gds-top FLOW_CORES=8    both levels to GDS
    make flow-results FLOW_CORES=8                             the flow's own results
    make views FLOW_CORES=8                                    the hand-off views
    make signoff FLOW_CORES=8 SIGNOFF_RUN_FLAGS=--release \
      SIGNOFF_CORES_shaping_partition=7 SIGNOFF_CORES_kpalime_dm=8

``make signoff`` finds the layouts up to date (content stamps) and runs ``signoff run
--release`` at the partition, then at the top, then ``make check-drc-sram`` and the own
checks. Times, 23 to 24 December: flows 23:57 to 00:13, views to 00:15, the partition's
release run 00:16 to 01:50, the top's from 01:50 (below). A first attempt from a clone
outside the project's folder was stopped after a minute, because there the command could
not find the lock and printed it as not applicable.

Flows and views
---------------

::

    pass shaping_partition setup +0.22 ps
    pass shaping_partition hold +8.08 ps
    pass shaping_partition router violations 0
    pass kpalime_dm setup +1.19 ps
    pass kpalime_dm hold +8.47 ps
    pass kpalime_dm router violations 0

the same figures as flow-5 (partition) and eco-top-1 (top). The partition's routed database
is byte for byte the one of runs/views-1.rst (212,367,541 bytes, sha256 ba93c835...). The
top's layout picture drawn again from this run's GDS with the command of runs/eco-top-1.rst
is byte for byte the committed ``runs/kpalime_dm_final.png``.

``make views`` wrote 22 files (770 MB) for both levels; every row of the manifest names
commit a5448c3, and ``sha256sum -c`` on the manifest's columns passes for all 22.

The partition: SIGNOFF PASS
---------------------------

``signoff run signoff/shaping_partition.toml -j 7 --release``, 94 minutes::

    PASS  lock, placement, size, structure, grid, design, crossings, lvs, equiv, macros,
          coverage, electrical, parasitics, slack (54 of 54), corners, bench (12 of 12), rtl,
          routing, exceptions, constrained, clocks (15 of 15), sdc, drc, power, ir,
          gatesim (18 of 18), mutants, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS shaping_partition: 29 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults

with report.json's ``"release": true``. Figures: setup +3.37 ps, hold +7.69 ps; port
registers 23.1 ps (SS), 25.8 ps (TT) and 27.8 ps (FF) from their mean against 35.45 ps;
clock-pin slew 33.6 ps against 60; power 70.79 mW at TT on ``test=workload``; IR drop VDD
0.314% and VSS 0.304% against 0.6%; mutants 28 of 30 (93.3%) and 19 of 20 in control (95%),
the same three survivors as runs/signoff-5.rst; drc on 66 of 330 windows. The record check
passed against runs/signoff.csv (26 of 26 figures). Against runs/signoff-5.rst (the
partition's last whole run, at -j 5) it is the same verdict with one check more (record),
in 94 minutes instead of 168.

The top: SIGNOFF FAIL on its two open 'tool:' items
---------------------------------------------------

``signoff run signoff/kpalime_dm.toml -j 8 --release``, 01:50 to 04:40 (170 minutes, of which
the deck took 10,271 s on 696 of 3,477 windows). A release allows nothing open, so the two
items that ``signoff/pending`` lists as 'tool:' rows fail here::

    PASS  lock, size, structure, design, crossings, equiv, placement, rtl, parasitics,
          electrical, corners, grid, bench (13 of 13), gatesim (18 of 18), power, macros,
          coverage, mutants, exceptions, clocks (24 of 24), constrained, sdc, ir, routing,
          lvs, levels, goals, record (28 checks)
    FAIL  slack        55 of 63 items passed
          fail setup/func/SS: -0.042286 ns, tx_in_data[13] to u_pins.beat_data[13]; 684 of
               15567 endpoints miss [open: tool: ...]
          fail hold/func/FF: -0.026805 ns, tx_in_config to u_pins.ready_register; 214 of
               15542 endpoints miss [open: tool: ...]  (and TT, and the same in shift and bist)
    FAIL  drc          3 of 5 items passed
          fail rule/M4.S.2: 120 markers [open: tool: ...]
          fail rule/M4.W.3: 5569 markers [open: tool: ...]
    SIGNOFF FAIL kpalime_dm (not signed off): 28 passed; failed: drc, slack; not applicable:
          frozen, antenna, rebuilt, faults

Both failures are the figures of runs/signoff-top-6.rst to the endpoint and the marker.
The slack misses are the pending row's cause, since the command's extraction reads the clock
trunk's 0.16 um M6 runs at the kit's one width a layer. The flow's own timing of the same
layout (+1.19 ps setup, +8.47 ps hold) and flat timing through both levels pass
(runs/ci-4.rst). The M4 markers are no fault of the command. The kit's SRAM cells are
empty, and the markers come from the partition grid's landings on the SRAMs' M4 supply pins
(runs/signoff-top-1.rst). ``make check-drc-sram`` stood in for them (below).

New against signoff-top-6: levels passed (it found the partition's release run above,
``build/signoff/shaping_partition/report.json says PASS``), and record passed 27 of 27
against the runs/signoff.csv renewed in that record (wire length 1.2163e6 um against
1.2038e6 recorded, within its 2%). Figures: power 610 mW at TT on ``test=workload``; IR drop
VDD 1.20% and VSS 1.36% against 1.8%; port registers 25.7 ps (SS), 24.1 ps (TT) and 25.2 ps
(FF) from their mean against 35.45 ps, mean arrival 1,065 ps at SS; clock-pin slew 20.8 ps;
mutants 28 of 30 and 19 of 20 in control with survivors 19, 27 and 100 as before (19 is the
engine gate that ``make check-engine`` now catches, runs/engine-gate-1.rst); coverage 99.5%
of lines and 97.9% of branches; the throughput goals 127.87 amplitudes a cycle each way.

Before and after
----------------

=====================  ==============================  ==============================
check                  last whole runs                 release-1
=====================  ==============================  ==============================
partition verdict      SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks (record
                       (signoff-5, -j 5, 168 min)      too), release true, -j 7, 94 min
partition slack        setup +3.4 ps, hold +7.7 ps     setup +3.37 ps, hold +7.69 ps
partition IR           0.314% / 0.304%                 0.314% / 0.304%
top verdict            SIGNOFF FAIL: levels and        SIGNOFF FAIL: slack and drc,
                       record failed, slack and drc    the two tool items alone
                       open (signoff-top-6, -j 5)      (-j 8, 170 min)
top levels             failed on its stale row         pass
top record             20 of 26                        27 of 27
top slack              -42.3 ps at 684 / -26.8 at 214  the same
top drc                5,569 M4.W.3, 120 M4.S.2        the same
top power, IR          610.02 mW, 1.36%                610 mW, 1.36%
=====================  ==============================  ==============================

SRAM markers and own checks
---------------------------

``make check-drc-sram`` on the top's release deck::

    pass drc-sram M4.W.3: 5569 markers, each inside one of 120 SRAM outlines
    pass drc-sram M4.S.2: 120 markers, each inside one of 120 SRAM outlines

The check tests only that each marker lies inside an SRAM outline, and that does not tell
them from the project's own wiring there.

The own checks (``make checks``), 04:41 to 05:10: 13 passed, 0 failed (check-slvt,
check-gating, check-known, check-scan, check-scan-top, check-bist, equiv, equiv-layout,
check-flat, check-mutants, check-engine, check-power, check-sram-enable). Power at SS with
both levels' parasitics, SRAMs left out: full 489.75 mW, partial 214.93 mW (43.9%), idle
26.42 mW (5.4%), the figures of runs/ci-4.rst.

``make signoff`` then ended with exit status 2 (make's error for the target), as its recipe
fails whenever one level's run does not pass: here the top's release run, and nothing
else. Release 1.0 therefore signs off the partition and not the top; the top's two open
items keep their 'tool:' rows in ``signoff/pending`` and their stand-ins, which all passed in
this run.
