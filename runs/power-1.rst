Idle and partial-load power on the final netlists
=================================================

The first run of ``make check-power`` and ``make check-sram-enable`` took the routed
layouts of both levels rebuilt from commit 5ccce71's scripts, wrote their netlists and
parasitics as the flat timing check does, and ran the testbench's ``workload``,
``partial`` and ``idle`` runs on them in the simulator. Power was analysed at SS with
every pin annotated from the window's activity. Both checks pass.

==========  =========  ==========  =============  ======  =======  ========  =======
load        cycles     sequential  combinational  clock   leakage  total     of full
==========  =========  ==========  =============  ======  =======  ========  =======
full        2,000      149.20      151.51         169.81  9.82     470.51    100.0%
partial     1,000      62.23       68.21          78.68   11.51    209.12    44.4%
idle        602        3.22        10.50          12.42   13.08    26.14     5.6%
==========  =========  ==========  =============  ======  =======  ========  =======

Figures are standard-cell power in mW, SRAM macros left out. Idle is 5.6% of full load
against 15%, and partial load 44.4% against 50%. Leakage depends on the state held, and it is higher in idle (13.08 mW) than at full
load (9.82 mW), which the check takes as it comes.

The SRAM check counted, for each of the 120 macros, the cycles with ``ce_in`` high and
the rising edges at ``clk``:

::

    full: 120 of 120 SRAMs enabled or clocked in 2000 cycles
    partial: 48 of 120 SRAMs enabled or clocked in 1000 cycles
    idle: 0 of 120 SRAMs enabled or clocked in 602 cycles
    PASS sram-enable: no SRAM enabled or clocked in idle, and at partial load only engines 0, 1 of each partition

At partial load each enabled engine's three SRAMs were enabled in 1,697 to 1,706 cycles
together, and every SRAM of engines 2 to 4 in none. At full load each engine's SRAMs
were enabled in 3,393 to 3,416 cycles.

The whole run took 14 minutes on two threads: about 3 minutes a netlist run (up to
6.5 GB resident was seen in a trial run), 25 s to give every cell pin its net's activity,
and about 2 minutes a power session. Run again on the same layouts, it gave the same
figures.

Bad inputs
----------

Both checks were run once on a bad input and failed:

::

    make check-power-bad        FAIL power: partial power 100.0% of full load, over 50%
    make check-sram-enable-bad  FAIL sram-enable: 120 faults, first: idle: partition 0 engine 0 bounded SRAM enabled in 1002 cycles and clocked 1002 times

Each takes the full-load window's activity in place of another load's, as a run whose
mask left every engine enabled would give. A missing or cut activity file, a power
session without its last line, and a netlist log without the window's start were each
seen to fail too.

Pin activity
------------

The simulator's activity file lists the nets of each module scope and the pins of the
SRAM macros, but not the standard cells' pins, and the power analysis reads activity by
pin. The first session annotated 18,235 of 3,358,744 pins and gave defaults to the
rest. ``checks/pin_activity.py`` therefore writes a copy of the file with an instance
for every cell and its net's activity on each pin, after which all 3,358,744 pins are
annotated.

Unknown start
-------------

From unknown flops and SRAM words the netlist's first TX result (cycle 2,451 of the
workload run) has unknown amplitudes, and the RTL run from the same start passes. Each
source alone is enough: unknown flops with zeroed SRAM words fail, and so do random
flops with unknown SRAM words. In the second case the activity between 1,500 and
1,740 ns shows the path. The SRAM model registers the old word on every write, so after
the table load each macro's ``rd_out`` holds the unknown contents of an unwritten word.
In the first cycles of traffic the addresses of all three SRAMs of partition 0's
engines go unknown for up to 65 cycles, and so
do the bounded SRAM's ``ce_in`` and clock. The engines' address and read-request logic
in the netlist therefore depends on read data in cycles where the RTL resolves it to a
known branch. Whether that is a real use of a stale word or only pessimism of the
four-state gates was not settled. The flop-only case was not traced. The power runs
start from random flop values and zeroed SRAM words instead, and pass every check of
the testbench up to each window's end.

Not covered
-----------

Only the SS corner was analysed. The zero-delay simulation gives no glitch power. The
SRAM macros' own power is the specification's estimate and is not part of the ratios.
