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
merge, and one slot's load stuck at 1 in the RX distributor). The bars allow for them.
The first three below change no output under the specification's tables, as the next
section shows. The others still want a better test.

* ``shaping_level4.sv:105``, bit 6 of level 4's product 0 stuck at 0 (unreachable).
* ``shaping_level3.sv:227``, bit 0 of level 3's product 2 stuck at 0 in one sum
  (unreachable).
* ``shaping_dematcher.sv:113``, ``step[2]`` stuck at 1 in the last oct's bound
  (unreachable).
* ``shaping_tables.sv:26``, the write condition of one N_8 entry inverted in engine 4.
  If the entry is N_8(23) or N_8(24), no legal block reads it.
* ``clock_gate.sv:8``, an engine gate's test enable stuck at 1. The gate then never
  closes, which costs power and changes no output.
* ``bist_pipeline.sv:58``, the reset value of one partition's BIST run level inverted.
  The level lasts only until the first cycle after reset.
* ``rx_collector.sv:68``, a partition's RX valid stuck at 1 in the error merge.

Not run here: gatesim, which needs the final netlists.

Survivors of the partition's draw
---------------------------------

The mutants check was run again on the frozen RTL (commit 5ccce71's tree, ``--only
mutants``, two cores, 951 s). It caught 28 of 30 and 19 of 20 in control, and the same
three mutants survived as in runs/signoff-2.rst::

    PASS  mutants      2 of 2 items passed, 951 s
          note: survivor 12 (all): rtl/shaping_level4.sv:105: bit 6 of 'products[0]' stuck at 0,
                in the logic of g_engine[2].u_engine.u_matcher.u_level4.partial_front
          note: survivor 24 (all): rtl/shaping_level3.sv:227: bit 0 of 'products[2]' stuck at 0
                in 'pair_first + {2'd0, products[2]}', in the logic of
                g_engine[4].u_engine.u_matcher.u_level3.partial_front
          note: survivor 105 (control): rtl/shaping_dematcher.sv:113: step[2] stuck at 1 as the
                condition of 'if (step[2]) begin', in the logic of
                g_engine[2].u_engine.u_dematcher.oct_bound

None of them can be reached by a legal input, so no test can catch them, and we show each
with a proof on its unit instead. The two matcher mutants depend on the flop tables. The
specification's interface section has every table computed by the reference model, and
traffic runs only while the tables are valid, so the proofs hold the table inputs at the
model's values and leave every other input free, the node indices and energies included.
Each proof starts from any state with reset asserted in the first cycle. A proof covers
the register that the mutant changes, at the cycles in which it is read. That it is read
at no other cycle is taken from the RTL, and is not part of the proof.

Level 4, product 0. Product 0 is N_2(0) x X(E), where X is N_2 for an exact node and M_2
for a bounded one. N_2(0) is 1 and X is at most M_2(6) = 16, so the product never reaches
64 and bit 6 is always 0. The proof asserts that bit 6 of ``products[0]`` is 0 in every
cycle in which the prefix sums load it (``products_valid``), and the product is read
nowhere else. A table with N_2(0) = 4 gives 4 x 16 = 64 and fails it.

Level 3, product 2. The first factor of product 2 is N_4(2) = 10 in the first pass and
N_4(9) = 20 in the second, so the product is always even and bit 0 is always 0. The proof
asserts that bit 0 of ``products[2]`` is 0 whenever the prefix sums load it. A table with
N_4(2) = 11 gives an odd product for a node of energy 2 and fails it.

Dematcher, the last oct's bound. With the enable stuck at 1, ``oct_bound`` is loaded from
the oct energies in every cycle instead of in step 2 only. The oct energies change only in
step 1, and step 2 always follows step 1 unless a reset falls in that cycle, so both
registers hold the same value except after a reset that lands on a block's step 1. They
then differ only until the next block's step 2, and in that time no block is past step 2,
because the reset cleared every step. The bound is read in steps 3 (the last oct's lane),
6 (the M_8 read) and 9 (the held bound) only. The proof keeps a copy of the bound that is
loaded in every cycle, as the mutant's register is, and asserts that it equals
``oct_bound`` whenever any of steps 3 to 22 is set. It needs no table assumption. Note
that RX blocks closer than 10 cycles in one engine do not matter here, because each
block's step 2 still follows its own step 1. A copy of the dematcher that loads the
bounds in step 1 fails the proof.

The proofs run with SymbiYosys (k-induction to depth 8 with Yices) through
``tests/units/mutants/run.sh``, which also runs each of them once on the bad input named
above:

==================  ==================================  ==========================
proof               result                              bad input
==================  ==================================  ==========================
level 4, product 0  proved by k-induction, 1 s          fails in the base case
level 3, product 2  proved by k-induction, 1 s          fails in the base case
dematcher bound     proved by k-induction, 3 s          fails in the base case
==================  ==================================  ==========================

The sign-off command still counts all three as survivors. Its own proof takes the
tables as free inputs, and with other tables the two matcher mutants do change outputs.
It did not settle the dematcher mutant on the whole partition. The draw, the RTL and the
testbench are unchanged. On this tree ``make bench`` passed all nine runs, and so did the
nine runs of a build with unique random initial values (``--x-initial unique
--x-assign unique``) from random starts with seeds 1, 2 and 3.
