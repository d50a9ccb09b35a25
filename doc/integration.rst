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
     - flow-5, scripts of commit aee506b (run flow-5)
     - SIGNOFF PASS with 28 checks passed, on flow-5's GDS (run signoff-5)
   * - top
     - flow-6, scripts of commit f5ae8b2, with flow-5's partition inside (run clock-1,
       trial 4)
     - not signed off

The top is not signed off. On flow-6 its slack, electrical, clocks, crossings and routing
checks ran in run signoff-top-4, and its DRC deck in run signoff-top-5. Its power, IR,
gate-level and levels checks have not run on flow-6, and its only whole sign-off run
(signoff-top-1) is on flow-3's layout. These items are open, each listed with its figure
among the open sign-off items (``signoff/pending``):

* Setup and hold at the top. The sign-off command reads the clock trunk's 0.16 um M6 runs
  at M6's default width, and in that reading the top misses setup by 42.3 ps at 685 north
  inputs and hold by 26.8 ps at FF at 214 endpoints (signoff-top-4). The flow's own
  extraction of the same layout gives setup -0.23 ps at one south input
  (``rx_in_amp[316]``) and hold +10.47 ps (clock-1).
* Flat timing through both levels, with setup -12.3 ps at SS at 347 endpoints and hold
  -7.5 ps at SS at one. All of them run from the top's ``rx_out_data`` pin registers to
  their ports (ci-2).
* DRC at the top. 5,569 markers of M4.W.3 and 120 of M4.S.2 remain, each inside one of the
  120 kit SRAM outlines (signoff-top-5).
* The levels check, which needs a whole sign-off run of the top on flow-6.

The README's Closed and open section keeps the same list.

Outline
-------

The outline and the partition row below are those of flow-6's routed top (clock-1), as the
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
tracks. No pin is on the east edge. Positions are from flow-6's routed top (clock-1), where
the pin placement script put them, and run west to east along the north and south edges
and south to north along the west edge.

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

From the clock pin, core_clk runs on a trunk of eight repeater stages (BUFx16f on 0.16 um
M6 runs of up to 230 um) to the middle of the die, where it splits into equal branches to
the eight partitions' root clock gates. Beside each root gate a tap drives the top's own
registers nearest to that partition, through a delay chain that brings them to the
partitions' mean arrival. Arrivals on flow-6 at SS, early and late, in the flow's
extraction (clock-1):

====================================  ======================
point                                 arrival (ps)
====================================  ======================
trunk at the middle of the die        177 early, 199 late
trunk ends (root gates and taps)      377 to 385 early, 424 to 433 late
partition clock pins                  423 to 434 early, 477 to 489 late
taps after their delay chains         523 to 566 early, 592 to 641 late
top pin registers, mean               788
partitions' registers, mean           787.4
====================================  ======================

The chip should therefore expect about 790 ps of insertion delay at SS from the core_clk
pin to the block's registers. Across all 172,958 registers of both levels the spread
was 63.3 ps at SS and 55.6 ps at FF in the flat timing of run ci-2, against the 120 ps
allowed. The sign-off command reads the trunk's runs at M6's default width and puts the
trunk's ends at 711 ps (late, SS) instead of about 430 ps (signoff-top-4). That reading is
one of the open items above. The latency at FF and the latency of tck were not recorded for
flow-6. Coupling onto the trunk from the nets beside it was not analysed (Design review,
case 3.6).

Port budgets
------------

Every payload, amplitude and handshake port is registered at its pin, on one of the top's
1,428 port registers (signoff-top-3). The budgets below are the outside share of one core
cycle, and they count from the mean core_clk arrival at those port registers, not from the
clock pin. Sign-off takes the register at the mean arrival as the reference at each corner
and holds every port register within 35.45 ps (5% of the period) of that mean. The chip's
registers on the other side of these ports should therefore be clocked at the block's
port-register arrival, about 788 ps after core_clk at SS on flow-6 (clock-1).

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

With 5% derates on each side of about 790 ps of clock, and no common-path credit on a path
from a port, the reference register's late arrival and a pin register's early one differ
by about a tenth of the latency. That comes out of the north inputs' window, which the
specification's Ports section works through. The figures at the ports are these:

.. list-table::
   :header-rows: 1

   * - reading
     - setup
     - hold
     - run
   * - flow-6 in the flow's extraction
     - -0.23 ps at ``rx_in_amp[316]``, TNS -0.65 ps
     - +10.47 ps
     - clock-1
   * - flow-6 in sign-off, trunk read at the default width
     - -42.3 ps at 685 north inputs
     - -26.8 ps at FF at 214 endpoints
     - signoff-top-4
   * - flat, both levels
     - -12.3 ps at SS at 347 ``rx_out_data`` outputs
     - -7.5 ps at SS at one
     - ci-2

The clocks check, which holds the port registers within 35.45 ps of their mean, passed on
flow-6 (signoff-top-4). On the earlier flow-5 layout the 1,428 registers lay within 25.6 ps
of their mean at SS and 14.6 ps at FF (signoff-top-3).
