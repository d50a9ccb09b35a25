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
section shows. The others still want a better test. The top's draw on the frozen RTL
is taken up in the last section.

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

Survivors of the top's draw
---------------------------

The top's whole sign-off run on commit 966f209's RTL and testbench caught 28 of 30 mutants
and 19 of 20 in control (``mutants`` passed, 1,703 s). Three survived::

    PASS  mutants      2 of 2 items passed, 1703 s
          note: survivors were not tried for differences that no output uses: the design is too large
          note: survivor 19 (all): rtl/clock_gate.sv:8: g_partition[0].u_partition.g_engine[0].u_engine.
                u_bounded_sram.u_gate.test_en stuck at 1 at pin SE of
                g_partition[0].u_partition.g_engine[0].u_engine.u_engine_gate.u_icg
          note: survivor 27 (all): rtl/rx_collector.sv:84: bit 1 of '2 * k + int'(odd_next[k])' stuck at 1
                as the condition of 'rx_block_data[2 * k + int'(odd_next[k])]', in the logic of
                u_rx_collector.merged_data (Yosys's $bmux, pin S, bit 1 of 3)
          note: survivor 100 (control): rtl/rx_distributor.sv:160: u_rx_distributor.stage_load[0] stuck at 1

Two of them change no output under any inputs, and we prove that on their units as for the
partition. The third holds an engine's clock gate open, which no port shows.

RX merge (survivor 27). In the mutated netlist the select is slot 3's, 6 plus the slot's
toggle, so it is 6 or 7 and bit 1 is already set. The proof keeps a copy of slot 3's data
register that loads through the select with bit 1 forced high, starts it equal to the
register, and asserts that both are equal in every cycle. It leaves every input free, so
the collector's own checks on the partitions' valids are taken out for it. The same proof
on slot 0, where the stuck bit would read partitions 2 and 3 instead of 0 and 1, fails.
That mutant would be caught by the testbench, as a scratch copy of the RTL with it shows
below.

RX distributor (survivor 100). Slot 0's registers load on a deal or a deal valid of
partitions 0 and 1. When neither is set, loading the deals into the valids writes the
zeros they already hold, so the valids do not change. The engine register then loads in
cycles without a deal too, but ``rx_amp_engine`` reads it only while a valid is set, which
is the cycle after a deal, and that deal loaded it in both designs. The proof keeps copies
of the valids and the engine register that load in every cycle, as the mutant's do. It
asserts that the valids always equal their copies and the engine register equals its copy
whenever a valid is set. That the engine register is read in no other cycle is taken from
the RTL. A copy of the distributor whose slot registers load only on a deal, so that a
valid never falls, fails the proof.

==================  ==================================  ==========================
proof               result                              bad input
==================  ==================================  ==========================
RX merge, slot 3    proved by k-induction, 1 s          slot 0 fails in the base
                                                        case
RX distributor      proved by k-induction, 1 s          fails in the base case
==================  ==================================  ==========================

Engine gate (survivor 19). In the mutated netlist the stuck net drives only the test
enable of engine 0's own gate in partition 0, so that gate never closes. The gate closes
only while its engine is disabled and empty and nothing reaches its inputs (no block,
table write, BIST access or reset). A test could catch the mutant if some register behind
the gate had no load enable of its own and relied on the gate to hold it, because it
would then load in those cycles and a later block could show it. We went through every
register of the engine, its matcher, dematcher, dividers, tables and SRAM wrappers for
one. Only the SRAM slot parity (``even_cycle``) is of that kind. The input registers load
on a valid, the flop tables on a table write, and the SRAM macros only with their chip
enable, which is low. Every pipeline stage loads on a step or phase bit, and those bits,
the valids, the dividers' step counts and the matcher's queue count are all zero once the
engine reports empty. The remaining registers then load the value they already hold.

The parity itself is free at the ports. A block that arrives on the wrong parity starts
a cycle later, and one that did not wait is held a cycle at the output, so its result
leaves 81 cycles (TX) or 23 cycles (RX) after it came in either way, with the same data,
and the engine reports empty in the same cycle. The distributors keep two blocks of one
direction at least 10 cycles apart in an engine, and blocks exactly 10 cycles apart meet
the same parity, so their starts stay at least 10 cycles apart for either parity. The
partition merges an engine's data only under its valid, and its output registers load
only on a valid. No output of the partition or the top changes in any cycle, valid or
not, so no testbench run can catch this mutant. A check on the engine's gated clock or
its parity would have to reach inside the design, which the sign-off command's bench
rules forbid, and the mutants check runs the testbench on a flattened netlist in which
no RTL instance path exists. What the gate is for is held by the power targets (idle and
partial-load power, and the share of gated flops) and not by the testbench.

Scratch runs back this up. A scratch build with clock counters bound into every engine
(not kept, since it reaches inside the design) shows that the testbench's partial mask
keeps engines 0 and 1 of every partition, so the drawn gate never closes in any run. The
gates of engines 2 to 4 close for about 1,200 cycles of ``test=partial`` and 700 of
``test=mask_widen``. With every engine gate's test enable tied high, engine 4 of
partition 7 took 2,359 clock edges in ``test=partial`` instead of 1,148, and all nine runs
still passed, ``test=mask_widen`` among them, which widens the mask after the parity has
moved.

On commit 8e6c279's RTL and testbench we then applied the mutant alone (engine 0 of
partition 0) to a scratch copy, and added a scratch run that reaches the state the
mutant changes. Under traffic it disables engine 0 of every partition by a mask beat for
about 300 cycles, enables all engines again for 600, and does this twice. A scratch probe
of the parity at every block that entered engine 0 of partition 0 shows that after the
first closure 112 of that engine's 263 blocks (61 TX, 51 RX) met a different parity from
the one in the unmutated design, RX blocks 11 and 15 cycles apart among them. The run
printed every top port in every cycle, the data of cycles without a valid included, and
the two builds gave the same 4,488 lines. We made no formal proof for this
mutant, and it stays a survivor. The scenario and its probe were not added to the
testbench, since the run cannot fail on the mutant and the probe reaches inside the
design.

Runs on this tree, with Verilator 5.046 for the testbench:

==========================================  ==============================================
run                                         result
==========================================  ==============================================
``tests/units/mutants/run.sh``              five proofs pass, five bad inputs fail, 15 s
``make bench``                              9 of 9 runs pass
unique random initial values, seeds 1 to 3  27 of 27 runs pass
scratch RTL, survivor 27 or 100 applied     9 of 9 runs pass for each
scratch RTL, slot 0's select bit 1 stuck    9 of 9 runs fail on the data of RX block 0
scratch RTL, every engine gate's test       9 of 9 runs pass
enable tied high
==========================================  ==============================================

The engine gate's runs on commit 8e6c279, with the same simulator:

============================================  ============================================
run                                           result
============================================  ============================================
``signoff run --only bench``, top             13 of 13 items pass, 87 s, four cores
``signoff run --only bench``, partition       12 of 12 items pass, 106 s, four cores
``signoff run --only mutants``, top           28 of 30 and 19 of 20 in control caught,
                                              1,055 s, four cores, the same three
                                              survivors (19, 27 and 100)
scratch RTL, survivor 19 alone applied        9 of 9 runs pass, and so does the scratch
                                              run that disables engine 0
the scratch run, both builds                  4,488 of 4,488 cycles equal at every port,
                                              112 blocks met the other parity
============================================  ============================================

The scratch copies were built outside the tree and are not kept. The draw, the RTL and the
testbench are unchanged.
