Unknown TX amplitudes from an unknown start
===========================================

From unknown flops the routed netlists gave unknown TX amplitudes while the RTL did not,
so the power runs of runs/power-1.rst started the netlists from random flops and zeroed
SRAM words. We traced the cause on flow-5's routed partition netlist and found one
register, the root search's ``word``. It is the simulator's pessimism at an address
select, not a missing reset, so the RTL is unchanged. The power runs now start from
unknown flops and SRAM words and take the testbench's reset, with one bit of that
register held until its first load.

What was run
------------

A short testbench of our own, kept in the build folder and not committed, drives the
routed partition netlist of flow-5 (kit cell models without timing, the SRAM models of
``rtl/sim``). It resets the partition for 24 cycles, writes all 352 table words of the
engine bench's vectors, and sends 40 TX blocks and 40 RX blocks round-robin to the five
engines, one of each every two cycles. Every output block is compared with the reference
model's. The same bench on the partition's RTL passes from an unknown start.

The top was checked in two mixed runs of the testbench's ``workload``, ``partial`` and
``idle`` tests: flow-5's routed top netlist with the RTL partition in all eight
instances, and the same with the routed partition netlist in partition 0 alone. The
whole top with eight netlist partitions was not built, since its build needs about
9.5 GB.

Cause
-----

Between blocks the root search's two address candidates are both word 8, and the address
is ``passed ? address_passed : address_failed``, where ``passed`` compares the index
with ``word``. ``word`` is the registered SRAM word of the search, loaded only in the
search's own cycles and without reset. The RTL's conditional operator gives 8 when both
candidates are 8, whatever ``passed`` is. In the netlist the address bits are AO221
cells fed by ``passed`` through an AND3 and by its complement through a NOR2, so an
unknown ``passed`` gives an unknown address. After the table load the root SRAM saw an
unknown address in every matcher cycle, before traffic and during it:

::

    time (ps)  addr_in  ce_in  rd_out
    387750     X        1      0
    388750     0        0      x
    389750     X        1      x

The first read of a block therefore returns an unknown word, the search loads it into
``word``, and every later block of that engine is unknown too. The RX direction and
every control register were known. After reset and the table load (SRAM words at zero),
15,131 of the partition's 20,850 flops were still unknown, and every one was a datapath
register loaded under a valid or step enable (block and index registers, sign queue,
search and divider operands, level 3 and 4 pipelines, dematcher operands, the port data
registers and two BIST compare registers). No clock gate output was unknown at the two times
sampled with the clock high, before traffic and during it.

With random flops and unknown SRAM words the same register fails in another way. At the
first clock edge, before the reset has reached the search, its step register holds random
bits, so ``word`` is loaded from the SRAM's unknown read register, and from then on it is
unknown as above.

In the circuit ``word`` holds some value and the address is word 8 either way, so no
reset is needed. A reset of bit 48 alone to one (a word that no index passes) would
also remove the pessimism, but that is an RTL change after the freeze, for a simulation
artifact, and it is left for a decision.

Smallest case
-------------

``tests/cases/unknowns`` holds the select in RTL and in eight kit cells (tie, clock
gate, scan flop, two inverters, AND2, NOR2, AO221), with a testbench that runs both from
unknown flops. ``make case-unknown-select`` gives:

::

    word unknown, equal candidates: even 1, RTL address 1, gate address x
    word unknown, odd cycle: even 0, RTL address 0, gate address 0
    word written: even 1, RTL address 1, gate address 1
    UNKNOWN SELECT SHOWN: the gates lose an address that the RTL keeps

Started from flops at zero the bench fails, as it must, on both even cycles.

Results
-------

Partition netlist, 40 TX and 40 RX blocks, blocks correct out of 40:

=================================================  ====  ====
start                                              TX    RX
=================================================  ====  ====
RTL, unknown flops and SRAM words                  40    40
unknown flops, SRAM words zero                     0     40
random flops, SRAM words unknown                   0     40
unknown flops and SRAM words                       0     40
the same, all of ``word`` held until first load    40    40
the same, ``word[48]`` held at one                 40    40
the same, ``word[48]`` held at zero                0     40
=================================================  ====  ====

Testbench at the top, from unknown flops and SRAM words:

=========================================  ==========================================
design                                     result in workload, partial and idle
=========================================  ==========================================
top netlist, eight RTL partitions          BENCH PASS in all three
top netlist, partition 0 as netlist        BENCH FAIL at cycle 2450, the first TX
                                           result of partition 0, in all three
the same with the hold module              BENCH PASS in all three, 127.87 amplitudes
                                           a cycle each way in workload
=========================================  ==========================================

The workload's netlist log with the hold module passes the power check's window
judgment (``workload: netlist run from 1808.6 to 3226.6 ns (2000 cycles), as the RTL
run``), and without it the judgment fails on the first ``BENCH FAIL`` line. Memory was
0.4 to 0.6 GB a partition run and 0.9 to 2.0 GB a top run.

Power runs
----------

The netlist runs of ``make check-power`` and ``make check-sram-enable`` now give the
simulator no start option, so every flop and SRAM word starts unknown, and the
testbench's reset brings the design up as in the RTL runs. ``checks/power_netlist.py``
writes a module beside the testbench that holds bit 48 of each of the 40 engines' root
search words at one from time zero until that engine's first load after reset. It fails
when the partition netlist lacks one of the five flops or the top does not hold eight
partitions.

Not run
-------

The power check itself was not run after the change: its netlist runs need the whole top
with eight netlist partitions, and a trial run of the mixed design with activity
recording grew past 3.5 GB and was stopped. The idle and partial-load figures in the README
therefore still come from the random start of runs/power-1.rst. The other testbench tests
(table write, resets, BIST) were not run on netlists from an unknown start.
