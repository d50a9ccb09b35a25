Signoff-top-7: the top with the reset repair, signed off
========================================================

The top laid out again on the RTL of commit 6acc89e and the partition of
runs/signoff-partition-3.rst, with the scripts of commit 99c2221: the take copy of the far
east quarter placed beside the handshake pins, the ECO's hold buffers given back where setup
is short, and the last hold repair at 5 ps. ``signoff run signoff/kpalime_dm.toml -j 8
--record`` (signoff 1.6d), 10:12 to 11:22, alone after the partition's run::

    PASS  crossings    12 of 12 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  bench        16 of 16 items passed, 378 s
    PASS  electrical   19 of 19 items passed, 558 s
    PASS  slack        63 of 63 items passed, 560 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  coverage     3 of 3 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  clocks       24 of 24 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  lvs          7 of 7 items passed, 1085 s
    PASS  routing      5 of 5 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 4131 s
            note: the deck ran on 696 of the die's 3477 windows; --seed draws others
            note: 447325 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS kpalime_dm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the run's 25 figures to runs/signoff.csv instead of comparing them,
since the layout and the RTL had both changed.

==================================  ======================  ======================
figure                              release 1.0 (signoff-   this run
                                    top-6, release-1)
==================================  ======================  ======================
setup at SS                         -42.3 ps                +0.15 ps
hold at FF                          -26.8 ps                +1.35 ps
deck, judged rules                  M4.W.3 5,569,           none
                                    M4.S.2 120
port registers from their mean      -                       20.9 ps (SS), limit 35.45
IR drop VDD / VSS                   -                       1.04% / 1.21%, limit 1.8%
power (workload, TT)                -                       613.3 mW
mutants, all / control              28 of 30, 19 of 20      28 of 30, 19 of 20
coverage, lines / branches          99.5% / 97.9%           99.5% / 97.9%
==================================  ======================  ======================

The deck judged no M4.W.3 or M4.S.2 marker in its 696 windows, where release 1.0's run had
5,569 and 120 in its own draw. Before the run ended, the lyrdb files of its first 473 windows
held no item of either rule (read by hand). The landings' repair is in
runs/drc-landings-1.rst.

Layout trials
-------------

Each trial was a whole top flow (about 10 minutes) and a ``--only slack`` run on it.

==========================================  ===============  =============================
layout                                      setup / hold     worst setup endpoint
==========================================  ===============  =============================
first rebuild on the new RTL                -11.10 / +4.45   slot_taken[3], 400 um east
all four take copies moved, hold margin 7   -3.23 / +1.87    payload_taken
all four moved, hold margin 5               -3.30 / +2.01    payload_taken
far copy only, hold margin 5                -3.56 / +2.68    beat_data[19]
far copy, hold buffers given back           +0.15 / +1.35    beat_data[13]
==========================================  ===============  =============================

Moving all four copies put four more loads on the take net at the pin, which cost
payload_taken more than it gained. The data inputs then missed behind chains of up to ten
hold buffers with 18 to 32 ps of hold left at FF. The flow read their setup 13 ps better
than sign-off does (beat_data[19]: +9.48 against -3.56). Of that, 19 ps is the reference
register's later arrival in sign-off's extraction and 8 ps the data path, less 14 ps of a
later capture. A per-corner pick of the reference register in the flow's constraints was
tried in a session on the same files and moved the reading by 0.1 ps, so it was not kept.
The ECO now gives back one hold buffer on each path whose setup is under 20 ps in its own
reading, where every path through the buffer keeps 5 ps of hold after losing 15 ps (598
buffers). The main build of commit 99c2221 gave the same DEF, netlist and constraints as the
last trial, byte for byte.

What is thin
------------

Taking each port's worst setup and hold on the sign-off files of this layout, 20 north inputs
have under 5 ps of setup and 14 under 5 ps of hold. tx_in_data[13] has +0.15 ps of setup with
17 ps of hold at FF, so a trade margin above 20 ps would have given it a buffer back. That
was not tried, because it needs another layout and another whole run.

The give-back step judges each buffer alone: it takes the first hold buffer on a path whose
every path keeps 20 ps of hold, and skips a path that already lost one. A path that runs
through two buffers chosen on behalf of two other paths can still lose both. The ECO's later
threshold swaps for hold and this run's hold of +1.35 ps show that it did not break hold
here, but the guard is not a bound. It was left as it is, because changing it changes the
layout that was signed off.
