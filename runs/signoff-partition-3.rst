Signoff-partition-3: the partition with redrawn SRAM landings
=============================================================

The partition laid out again from commit 017863d (SRAM supply landings 0.072 um tall, the
partial ones removed, runs/drc-landings-1.rst) and c2ea8ac (the ECO's slew repair), on the
RTL of commit 6acc89e, whose partition netlist is byte-identical to the one before it
(runs/reset-repair-1.rst). Three whole runs of ``signoff run
signoff/shaping_partition.toml -j 8`` (signoff 1.6d).

Run 1, before the slew repair
-----------------------------

07:18 to 08:20, on the layout with the new landings and the ECO of before. Every check
passed but ``electrical``::

    fail slew/func/SS: 2 pins over; worst g_engine[3].u_engine.u_matcher.index[5]$_DFFE_PP_/D 0.4144 ns (at most 0.32)
    SIGNOFF FAIL shaping_partition (not signed off): 28 passed; failed: electrical

The landings changed the global router's view of M4, the placement moved a little, and the
detailed router took net6694 (tx_block[5] to the index[5] registers of engines 1 to 4) over
234 um where the earlier layout had 130 um. Its INVx4 then gave 434 ps at the far loads. The
flow's own final report showed the same two pins. The ECO now runs the resizer's design
repair on the extracted wires, at most twice, while any slew miss remains (4 nets took 5
buffers, then 2 nets 2 more). A 20% slew margin was tried first and its buffers were
detoured again (406 ps, setup -4.0 ps in the flow). This run's deck, LVS, gate-level
simulation with the twelve testbench runs, mutants and the rest passed.

Run 2, stopped for memory
-------------------------

08:24 to 09:12, on the repaired layout. ``power`` and ``ir`` ended in ERROR, since the
activity build was killed (Verilator, signal 9) while two top layout trials and their
``--only slack`` runs shared the machine. ``record`` then missed the power figure. Every
other check passed, electrical included.

Run 3
-----

09:12 to 10:11, alone::

    SIGNOFF PASS shaping_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  =====================  =====================
figure                                  signoff-partition-2    run 3
======================================  =====================  =====================
setup at SS                             +8.33 ps               +6.12 ps
hold (FF)                               +9.02 ps               +6.98 ps
port registers from their mean          12.6 / 14.9 ps         9.5 ps (worst corner)
IR drop VDD / VSS                       0.31% / 0.36%          0.31% / 0.32%
power (workload, TT)                    70.69 mW               70.34 mW
wire length                             731,260 um             728,210 um
mutants, all / control                  passed                 93.3% / 95.0%
deck                                    passed                 passed (66 of 330 windows)
coverage, lines / branches              -                      99.7% / 99.6%
======================================  =====================  =====================

The deck ran on 66 of the partition's 330 windows and, as before, draws the SRAMs as their
LEF pins. The redrawn landings are judged without them at the top (runs/signoff-top-7.rst).
The run's figures also give the partial-load pacing of the testbench (bench_tx_partial_amplitudes_per_cycle=51.2).
The record check passed against runs/signoff.csv, so no figures were recorded.
