Kpalime-DM integration notes
============================

Kpalime-DM is the shell-mapping matcher and dematcher of the 400G coherent DSP. It is a
strip of about 10:1 that sits between the outer FEC to the north and the inner FEC to the
south. Each core_clk cycle it takes four 80-bit payload blocks on the north edge and sends
four blocks of 32 amplitudes on the south edge, and on the receive side it does the reverse.
Inside are eight copies of one hardened partition (``shaping_partition``) in a row under the
top level (``kpalime_dm``). The ports and the TAP registers are defined in the Kpalime-DM
interface document, and the design behind them in the Kpalime-DM specification. These notes
give what the chip team needs to place, clock, supply and test the block, and what each
figure rests on. How the LEF, Liberty, SPEF and SDC views are made is given in the Hand-off
views document.

Runs are named as in the Runs document, which keeps a record of each, and every figure here
names the run that made it.

Delivered layouts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - sign-off
   * - partition
     - scripts of commit c2ea8ac: SLVT clock tree and gates, SRAM supply landings 0.072 um
       tall, slew repair in the ECO
     - SIGNOFF PASS, setup +6.12 ps, hold +6.98 ps (run signoff-partition-3)
   * - top
     - scripts of commit 2dcfa74 on the RTL of commit 6acc89e: the trunk at M6's default
       width in 15 SLVT stages, the far take copy beside the handshake pins, hold buffers
       given back in the ECO and their sites filled, the partition above inside
     - SIGNOFF PASS, setup +0.15 ps, hold +1.35 ps, no deck marker judged (run
       signoff-top-8)

Both levels are signed off in the sign-off command's own extraction. The top's north inputs
close with little to spare: 20 have under 5 ps of setup and 14 under 5 ps of hold at the
sign-off corners (specification, Ports). No release run (``--release``) was made on these
layouts.

The kit has no layout of either SRAM, so every M4 shape inside an SRAM outline is the
partition's own. The grid draws each SRAM supply landing 0.072 um tall inside its pin, and
none where a strap straddles the edge of an SRAM column (run drc-landings-1). The sign-off
command draws a level's own macros as their LEF pins, so those shapes are judged in the
top's run, not in the partition's.

Where a section below gives release 1.0's figures (flow-5's partition, flow-7's top), no
run has repeated them on the present layouts, and the figure names its run.

Outline
-------

The outline and the partition row below are those of flow-6's routed top (clock-1), which
flow-7 keeps, as the
specification's Floorplan section derives them.

================  ==================================================================
item              value
================  ==================================================================
die               1,827.36 x 182.52 um (10.0:1), core 1.08 um in from every edge
partitions        eight of 218.16 x 142.56 um in one row from y = 17.28 um, partition
                  p at x = 10.8 + 226.8 p um, with 8.64 um channels and no cells in
                  the channels
north strip       21.6 um of rows above the partitions (pin registers, configuration
                  parser, distributors)
south strip       16.2 um of rows below the partitions (TX collector, RX input stage)
signal routing    M2 to M7 at the top, M5 and below inside the partitions
supply            M8 and M9 only
================  ==================================================================

Pins
----

Every pin is 32 nm wide and 128 nm deep, on M7 along the north and south edges and on M6
along the west edge. The pins of an edge are spread evenly over its length on the layer's
tracks. No pin is on the east edge. Positions are from flow-6's routed top (clock-1),
unchanged in flow-7, where the pin placement script put them, and run west to east along
the north and south edges and south to north along the west edge.

Block k of every beat is carried by pin slot k, which lies over partitions 2k and 2k + 1,
the two partitions that take its blocks. Within a slot the TX and RX bits alternate from
bit 0 upward, so the neighbours see their own bit order with block 0 at the west end.

North edge, pitch 2.816 um:

================  =================================================================
x (um)            pins
================  =================================================================
2.4 to 453.1      ``tx_in_data[0]``, ``rx_out_data[0]``, ``tx_in_data[1]`` and so on
                  to ``rx_out_data[79]``, then ``rx_out_error[0]``
456.0 to 906.6    bits 80 to 159 in the same way, then ``rx_out_error[1]``
909.4 to 917.9    ``tx_in_valid``, ``tx_in_config``, ``tx_in_ready``, ``rx_out_valid``
920.7 to 1371.3   bits 160 to 239, then ``rx_out_error[2]``
1374.2 to 1824.8  bits 240 to 319, then ``rx_out_error[3]``
================  =================================================================

South edge, pitch 2.368 um:

================  =================================================================
x (um)            pins
================  =================================================================
2.3 to 455.0      ``tx_out_amp[0]``, ``rx_in_amp[0]``, ``tx_out_amp[1]`` and so on to
                  ``rx_in_amp[95]``
457.4 to 910.1    bits 96 to 191 in the same way
912.5 and 914.8   ``tx_out_valid``, ``rx_in_valid``
917.2 to 1369.9   bits 192 to 287
1372.3 to 1825.0  bits 288 to 383
================  =================================================================

West edge, pitch 0.832 um:

================  =================================================================
y (um)            pins
================  =================================================================
1.5 to 173.5      ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 103, in pairs
174.4 to 181.0    ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
                  ``scan_en``, ``core_rst_n``, ``core_clk``
================  =================================================================

The clock pin is the northernmost pin of the west edge (y = 181.0 um), beside the north
strip, where the clock trunk starts.

Clocks
------

==========  ===========  ======  =======  ======
clock       edge         func    shift    bist
==========  ===========  ======  =======  ======
core_clk    west         709 ps  5 ns     709 ps
tck         west         40 ns   40 ns    40 ns
==========  ===========  ======  =======  ======

tck is asynchronous to core_clk. Both clocks carry 21 ps of setup uncertainty and 8 ps of
hold uncertainty in the constraints, with 5% derates early and late on every cell and net.

From the clock pin, core_clk runs on a trunk of 15 repeater stages (SLVT BUFx12f on M6 at
its default width, 114 um apart) to the partitions' root clock gates, splitting at the middle
of the die into equal branches. Beside each root gate a tap drives the top's own registers
nearest to that partition, through a delay chain of up to four cells that brings them to the
partitions' mean arrival. In the sign-off command's extraction the trunk ends at 598.0 ps
(late, SS) in run signoff-top-7. Flat timing through both levels (``make check-flat`` on the
same layouts) puts the registers at these arrivals:

=========================  ======================  ======================
registers                  SS (ps)                 FF (ps)
=========================  ======================  ======================
all 172,970                818.3 to 867.2          588.5 to 634.2
partitions' means          830.3 to 851.6          601.8 to 618.3
=========================  ======================  ======================

The chip should therefore expect about 840 ps of insertion delay at SS and 610 ps at FF from
the core_clk pin to the block's registers, with a spread of 48.9 ps at SS and 45.6 ps at FF
against the 120 ps allowed. The latency of tck was not recorded. Coupling onto the trunk from
the nets beside it was not analysed (design review, cases 3.6 and 4.7).

Port budgets
------------

Every payload, amplitude and handshake port is registered at its pin, on one of the top's
1,428 port registers (signoff-top-3). The budgets below are the outside share of one core
cycle, and they count from the mean core_clk arrival at those port registers, not from the
clock pin. Sign-off takes the register at the mean arrival as the reference at each corner
and holds every port register within 35.45 ps (5% of the period) of that mean. The chip's
registers on the other side of these ports should therefore be clocked at the block's
port-register arrival, about 860 ps after core_clk at SS and 620 ps at FF on the present
layouts (sign-off's port-register mean of 859.1 ps at SS in run signoff-top-8).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input or output delay, max and min
     - counted from
   * - ``tx_in_data``, ``tx_in_valid``, ``tx_in_config`` (in)
     - north
     - 320 ps, 0
     - core_clk at the port registers
   * - ``tx_in_ready``, ``rx_out_data``, ``rx_out_valid``, ``rx_out_error`` (out)
     - north
     - 320 ps, 0
     - core_clk at the port registers
   * - ``rx_in_amp``, ``rx_in_valid`` (in)
     - south
     - 280 ps, 0
     - core_clk at the port registers
   * - ``tx_out_amp``, ``tx_out_valid`` (out)
     - south
     - 280 ps, 0
     - core_clk at the port registers
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - west
     - 10 ns, 0
     - tck at the TAP's port registers
   * - ``scan_in``, ``scan_out`` 0 to 102, in shift
     - west
     - 1 ns, 0 (a fifth of 5 ns)
     - core_clk at the port registers
   * - ``scan_in[103]``, ``scan_out[103]``, in shift
     - west
     - 8 ns, 0 (a fifth of 40 ns)
     - tck at the TAP's port registers
   * - ``core_rst_n``, ``trst_n``
     - west
     - 709 ps from the pin, no hold check
     - the pin

Every timing run drives the inputs from a BUFx4_ASAP7_75t_R and loads every output with
3 fF. In func and bist the scan ports are not timed, since scan_en is 0.

With 5% derates on each side of about 800 ps of clock, and no common-path credit on a path
from a port, the reference register's late arrival and a pin register's early one differ
by about a tenth of the latency. That comes out of the north inputs' window, which the
specification's Ports section works through. The figures at the ports are these:

.. list-table::
   :header-rows: 1

   * - reading
     - setup
     - hold
     - run
   * - present layouts in sign-off
     - +0.15 ps
     - +1.35 ps at FF
     - signoff-top-8
   * - present layouts in the flow's extraction, constraints read after it
     - +4.08 ps
     - +5.13 ps
     - signoff-top-8
   * - flat, both levels, from the top's own reference register
     - met at SS and FF
     - met at SS and FF
     - ``make check-flat`` on the present layouts

The clocks check, which holds the port registers within 35.45 ps of their mean, passed on
the present layouts (24 of 24 items, the registers within 20.9 ps of their mean at SS,
signoff-top-8).

Supply
------

Supply comes from package bumps on a 50 um grid over the whole die, 36 columns at
x = 38.68 + 50 i um (i = 0 to 35) and three rows at y = 41.26, 91.26 and 141.26 um. Whole
columns alternate between the nets, VDD in the even columns from the west and VSS in the odd
ones, so there are 54 bumps of each net. Under each column lie five M9 straps of its net,
1.6 um wide at a 4 um pitch. M8 straps 1.5 um wide run east to west in VDD and VSS pairs
every 5 um. Over each partition, one M8 strap of each net in four drops through a via stack
onto the partition's M5 straps, at seven landing rows of each net (VDD at 5 + 20 j um and
VSS at 17.5 + 20 j um from the partition's south edge, j = 0 to 6). The partition's supply
pins are its M5 straps inside those rows and nowhere else.

The static drop is analysed from the bump sites as ideal sources, one point on each of the
five straps under each bump, so the package and the bumps themselves lie outside the figures
below.

.. list-table::
   :header-rows: 1

   * - power
     - value
     - conditions
     - run
   * - whole block
     - 613.29 mW
     - TT, testbench workload, each partition at its own run's 70.34 mW, SRAMs at the
       estimate, present layouts
     - signoff-top-8
   * - one partition
     - 70.34 mW
     - sign-off power check, SRAMs at the estimate (28.9 mW), present layout
     - signoff-partition-3
   * - standard cells, full load
     - 520.91 mW
     - SS, workload window, SRAMs left out, present layouts
     - ci-11
   * - standard cells, idle
     - 39.89 mW, 7.7% of full load
     - as above
     - ci-11
   * - standard cells, partial load
     - 237.62 mW, 45.6% of full load
     - as above
     - ci-11
   * - SRAMs, full load
     - 228 mW
     - 40 x 2.5 mW and 80 x 1.6 mW, zero when disabled
     - an estimate, not measured

The requirement is a static drop of 3% per rail at 1.25 times full-load power, which is
2.4% at full-load power. Because the drops of the two levels add, the partition gets 0.6%
and the top 1.8%. The landing points are fixed between the levels, so the partition's own
run is fed only there and the top's run draws each partition's current there, and the drop
between the top's stacks and the partition's straps is counted once.

==========  =====  ================  ================  ==========  =========  ===================
level       share  VDD               VSS               power       layout     run
==========  =====  ================  ================  ==========  =========  ===================
partition   0.6%   0.307% (2.15 mV)  0.318% (2.22 mV)  70.34 mW    present    signoff-partition-3
top         1.8%   1.04% (7.26 mV)   1.21% (8.44 mV)   613.29 mW   present    signoff-top-8
==========  =====  ================  ================  ==========  =========  ===================

Dynamic drop and electromigration
were not analysed, and the kit gives no current limits to check them against (Design review,
case 3.9).

Resets
------

==========  ========  ===============================  =====================================
reset       domain    assertion and release            a reset of this domain alone
==========  ========  ===============================  =====================================
core_rst_n  core_clk  asserted asynchronously at the   clears every block in flight with no
                      pin, released through a          output, leaves the tables invalid, the
                      two-stage synchronizer and then  engine mask at all 40 engines and the
                      six register stages to every     counters at zero, ends a BIST run as
                      partition                        aborted, and leaves the TAP running
trst_n      tck       resets the TAP directly, on      ends any BIST instruction and aborts
                      assertion and on release         the partitions' BIST, leaves the
                                                       tables invalid if a BIST run had
                                                       started, and leaves traffic
                                                       otherwise undisturbed
==========  ========  ===============================  =====================================

These rules hold at release:

* core_clk must run while core_rst_n is low, because every core register has a synchronous
  reset (the kit's scan flops have no asynchronous one). A core reset may be of any
  length. The shortest that the testbench applies is a pulse of about 0.2 ns, between two
  rising edges (``test=short_reset``).
* ``tx_in_ready``, ``tx_out_valid`` and ``rx_out_valid`` fall as soon as core_rst_n falls.
  ``tx_in_ready`` stays low until the reset has reached every partition, and the first beat
  offered once it is high is taken.
* trst_n is released with tms high, which keeps the TAP in Test-Logic-Reset whatever the
  timing of the release. It is held low for at least three core_clk cycles with core_clk
  running, because the core half of the status crossing settles only then. tck may be
  stopped meanwhile (``test=tap_power_up``).
* A BIST instruction loaded while the core is in reset, or within about three tck periods
  after the reset ends, ends at once as aborted.
* The tester holds core_rst_n released while the chains shift, since the reset synchronizer
  is not on a chain.

Bring-up and the table load
---------------------------

After a core reset the shaping tables are invalid. While they are, ``tx_in_ready`` is high,
configuration beats are parsed, and payload beats are taken and discarded, with their count
in STATUS bits 31..16. A host brings the block up as follows:

#. Assert core_rst_n and trst_n with core_clk running and tms high. Release trst_n, with tms
   still high, and core_rst_n.
#. Wait for ``tx_in_ready``.
#. Send the table load, 89 beats with ``tx_in_valid`` and ``tx_in_config`` high. They hold
   352 table writes, four to a beat (31 root SRAM words, 120 words of SRAM A, 113 of SRAM B
   and 88 flop-table entries), and a last beat with "tables complete".
#. Once "tables complete" is taken, ``tx_in_ready`` stays low until every engine holds the
   tables. Payload taken after that is shaped, so the source needs no gap.

The load never changes, because the reference model computes every table from the code's
counts. The testbench sends it from ``tests/cases/table_load.hex``, which the model's vector script
generates. Every table write reaches all 40 engines whatever the engine mask. The load must
be sent again after every core reset and after every BIST run that reached the SRAMs. The
time that a load takes was not measured.

While a table write waits for the engines to empty and is carried out, ``tx_in_ready`` is low
and RX blocks are not dealt. Each comes out in its place as 80 zero bits with its
``rx_out_error`` bit set.

Load and latency
----------------

.. list-table::
   :header-rows: 1

   * - load
     - how it is entered
     - SRAMs enabled
     - rate
   * - full
     - engine mask of all 40 engines, the reset value
     - 120 of 120
     - 127.87 amplitudes a cycle each way, against 127.66 (signoff-5)
   * - partial
     - an engine-mask command that leaves two engines a partition, with no drain
     - 48 of 120, all on engines 0 and 1 (ci-3)
     - TX paced by ``tx_in_ready`` to 51.2 amplitudes a cycle, 40% (signoff-5)
   * - idle
     - no valid blocks, with the configuration path still live
     - 0 of 120 (ci-3)
     - none

An engine mask that leaves some partition with no engine is rejected and sets STATUS bit 3.
RX has no ready, so an RX block that finds no enabled engine free at partial load comes out
as zero with ``rx_out_error`` and sets STATUS bit 2.

The latency is fixed. A TX beat taken at one rising edge of core_clk comes out at the 87th
rising edge after it, and an RX beat at the 29th (signoff-5).

Test modes
----------

=====  ========  =======  =========  ========================================================
mode   core_clk  scan_en  test_mode  what runs
=====  ========  =======  =========  ========================================================
func   709 ps    0        0          traffic, the configuration path, TAP status reads
shift  5 ns      1        1          every chain shifts with every clock gate open
bist   709 ps    0        0          memory BIST started and read through the TAP
=====  ========  =======  =========  ========================================================

These are the case values in the constraints of both levels. tck runs at 40 ns in every
mode. No capture mode (scan_en 0 with test_mode 1) is constrained, no test patterns were
generated, and only shift was simulated.

Scan chains
-----------

The partition has 12 chains and the top 104. The top's chain inputs and outputs are
``scan_in`` and ``scan_out``.

======================  ======  ========  =================================================
ports                   chains  clock     content
======================  ======  ========  =================================================
12 p + c, p = 0 to 7,   96      core_clk  chain c of partition p, about 1,740 flops each
c = 0 to 11                               (the specification's Size section)
96 to 102               7       core_clk  the top's own core flops, in slabs from west
                                          to east
103                     1       tck       the TAP's registers
======================  ======  ========  =================================================

No chain may exceed 2,000 flops. The lengths of the top's own chains were not recorded. Each
flop takes its scan input from the previous flop's QN, so a chain can invert, and its parity
follows from the netlist, where the scan shift check reads it. Falling-edge flops stand at the
end of their chain.

The scan shift simulation shifted all 12 partition chains (1,866 cycles at 5 ns) and all 104
chains of the top's netlist, with the partition's netlist in each of its eight places, on the
layouts of run scan-se-3. It passed again on flow-7's top and flow-5's partition among
CI's own checks (ci-3).

Memory BIST through the TAP
---------------------------

Each partition's BIST controller runs March C- on its 15 SRAMs in parallel at core_clk, and
the top runs the partitions in turn, partition 0 first. The run is started and read through
the IEEE 1149.1 TAP at the west end.

===========  =====  ==================================================================
instruction  code   data register
===========  =====  ==================================================================
IDCODE       0001   32 bits, 0x1D340001, selected by Test-Logic-Reset
STATUS       0010   32 bits, read only
BIST         1000   32 bits, read only, and Update-IR with BIST starts a run
BYPASS       1111   1 bit, and every code not listed selects it too
===========  =====  ==================================================================

The instruction register is 4 bits long and captures 0001. The IDCODE's manufacturer field is
zero, to be assigned at integration. ``tdo`` changes on the falling edge of tck and is driven
low outside Shift-IR and Shift-DR, because the port has no tri-state, so a chip-level TAP
chain must not rely on it floating.

From Test-Logic-Reset, a host runs BIST with this sequence. tms and tdi are set before each
rising edge of tck, and tdo is sampled at the rising edge.

.. list-table::
   :header-rows: 1

   * - step
     - tms
     - tdi
     - state afterwards
   * - leave reset
     - 0
     - any
     - Run-Test/Idle
   * - go to the instruction register
     - 1, 1, 0, 0
     - any
     - Shift-IR
   * - shift in BIST, bit 0 first
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - Exit1-IR
   * - update, which starts the run
     - 1, 0
     - any
     - Run-Test/Idle
   * - go to the data register
     - 1, 0, 0
     - any
     - Shift-DR, with the BIST register captured
   * - shift out 32 bits, tdo giving bits 0 to 31 at these edges in turn
     - 0 for 31 edges, then 1
     - any
     - Exit1-DR
   * - update and return
     - 1, 0
     - any
     - Run-Test/Idle

The host repeats the data-register read until bit 1 (finished) or bit 2 (aborted) is set. A
read with bits 2..0 all zero means that a core reset has cleared the result, and the host
starts the run again. A passing run reads 0x00FF0002, which is finished, with all eight
partitions finished (bits 23..16) and none failed (bits 15..8). A failing partition p sets
bit 8 + p. The host must read with data-register scans only, because loading another
instruction or resetting the TAP aborts the run, and loading BIST again restarts it.

A run holds traffic as a table write does. ``tx_in_ready`` stays low and RX blocks come out
as zero with ``rx_out_error`` until it ends, and it starts only once every engine is empty.
Any run that reached the SRAMs leaves the tables invalid, so the table load must follow it.

The BIST check ran this sequence on the final netlists of flow-7's top and flow-5's partition
with traffic idle, and every word of all 120 SRAMs was written and read both ways (ci-3). The
length of a run in core cycles was not recorded.

Estimates and what was not measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - what it rests on
     - where it counts
   * - SRAM power
     - 2.5 mW per 256 x 64 and 1.6 mW per 128 x 64 at full load, zero when disabled, since
       the kit's SRAMs have a typical view only. Sign-off reads copies of their Liberty
       without power groups.
     - every power and IR figure above that includes the SRAMs
   * - SRAM timing
     - the typical view only, with delays derated 10% each way and setup and hold checks 10%
       longer, at SS and FF
     - every path through an SRAM (signoff-5 marks them as estimates)
   * - glitch power
     - activity from simulations without delays
     - left out of every power figure
   * - parasitics
     - one set of RC rules for the slow and the fast corner (signoff-5)
     - every timing figure
   * - the top's timing
     - the partition taken as its timing views, not flat
     - the timing of eco-top-1 and signoff-top-6, while the flat check of ci-3 reads both
       levels
   * - DRC
     - the deck on a sample of windows, 66 of 330 in the partition (signoff-5) and 696 of
       3,477 at the top (signoff-top-6)
     - the DRC results above
   * - LVS
     - the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
       and no device was extracted (signoff-5)
     - LVS at both levels

The kit has no antenna rules, so no antenna check ran. Also not measured: dynamic IR drop,
electromigration, coupling onto the clock trunk, the flow's clock latency at FF and of tck, the
lengths of the top's own scan chains, the time that a table load takes and the length of a
BIST run.
