Function checks of the sign-off command
=======================================

The sign-off command's function checks were run at both levels on commit c3fe4b7's RTL
(``--only lock,design,bench,mutants,coverage``, three or four cores). The partition is
tested where it stands, by the top's testbench. Both levels passed every check that
was run.

=========  =========================  =====================  ====================
level      bench                      coverage               mutants caught
=========  =========================  =====================  ====================
partition  12 of 12 items, 114 s      99.7% lines,           93% of 30, 90% of 20
                                      99.6% branches         control, 595 s
top        13 of 13 items, 77 s       99.5% lines,           93% of 30, 95% of 20
                                      97.9% branches         control, 580 s
=========  =========================  =====================  ====================

Lines from the partition's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  bench        12 of 12 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 595 s
    figures: bench_tx_amplitudes_per_cycle=127.87 bench_rx_amplitudes_per_cycle=127.87

The top's figures are from a run on the RTL of commit c3fe4b7 too, at eight cores. An
earlier draw on commit 5db1e64's RTL caught 90% and 100%. CI runs all of these at both
levels on every landing.

Survivors
---------

Seven mutants survived in the partition's draw and the top's first draw, and three in
the top's second draw (an engine gate's test enable, a partition index bit in the RX
merge, and one slot's load stuck at 1 in the RX distributor). The bars allow for them, and each still wants
a better test. None is listed as proved harmless.

* ``shaping_level4.sv:105``, bit 6 of a level-4 product stuck at 0. A level-4 product
  reaches 64 only for N_2(3) x M_2(6), which random indices seldom produce.
* ``shaping_level3.sv:227``, bit 0 of a level-3 product stuck at 0 in one sum.
* ``shaping_dematcher.sv:113``, ``step[2]`` stuck at 1 in the last oct's bound.
* ``shaping_tables.sv:26``, the write condition of one N_8 entry inverted in engine 4.
  If the entry is N_8(23) or N_8(24), no legal block reads it.
* ``clock_gate.sv:8``, an engine gate's test enable stuck at 1. The gate then never
  closes, which costs power and changes no output.
* ``bist_pipeline.sv:58``, the reset value of one partition's BIST run level inverted.
  The level lasts only until the first cycle after reset.
* ``rx_collector.sv:68``, a partition's RX valid stuck at 1 in the error merge.

Not run here: gatesim, which needs the final netlists.
