Kpalime-DM specification
========================

Kpalime-DM is the shell-mapping matcher and dematcher of a 400G coherent DSP. On the
transmit side it turns each 48-bit index into 32 amplitude levels whose shell energy
stays within a fixed bound. On the receive side it turns 32 decided amplitudes back into
the index. It runs at 1.41 GHz (709 ps) in ASAP7 and carries 180 G amplitudes/s each way.

The block is eight copies of one hardened partition (``shaping_partition``) under a top
level (``kpalime_dm``). Each partition holds five shaping engines (``shaping_engine``), and
each engine holds a matcher, a dematcher and three SRAMs that both share. The ports,
register maps and request outcomes are given in the Kpalime-DM interface document. This
document gives the design behind them.

Rate and engine count
---------------------

At 1.41 GHz, 180 G amplitudes/s is 127.66 amplitudes a cycle. The datapath moves four
32-amplitude blocks a beat (128 amplitudes), so the TX source may be idle in at most
0.27% of cycles at line rate.

An engine takes one block per 10 cycles in each direction. Eight partitions of five
engines therefore take 40 / 10 = 4 blocks a cycle, exactly the line rate. Five is the
smallest engine count that meets the rate, and six would give 144 SRAMs against the 120
that the requirements fix, so the sizing parameter stays at 5.

Shaping code
------------

An amplitude is three bits, a sign and a 2-bit level (0 to 3 for amplitudes 1, 3, 5, 7).
The sign bits pass straight through. The shell energy of a block is the sum of its 32
levels, and every block has energy at most 22. We use the level as the cost, as classic
shell mapping does with ring indices. A quadratic cost (0, 1, 3, 6 with a bound of 31)
would need 496 second-level entries, which do not fit the 128-word SRAMs.

314,579,316,912,559 sequences meet the bound, which is 1.118 x 2^48, so every 48-bit
index has a sequence and 21 would not be enough.

The tree has five levels of half-block splits (32, 16, 8, 4, 2, 1). With N_n(e) the
number of n-level sequences of energy e and M_n(b) the number of energy at most b, a
bounded node (energy at most B) uses the cumulative pair counts D_n(B, x) and an exact
node (energy exactly E) uses C_n(E, x), as the interface document defines. The first
half of a node is always exact. The second half is bounded by B - x under a bounded
parent, and exact with E - x under an exact one. So the bounded nodes are the root and
the last node of each level, and all others are exact.

Root interval bound
~~~~~~~~~~~~~~~~~~~

D_32(22, 15) = 293,727,522,334,732, which is above 2^48 = 281,474,976,710,656. A 48-bit
index therefore always has a first-half energy of 14 or less, and the root search has
15 intervals (x = 0 to 14) and four steps. The root table holds D_32(22, x) for
x = 1 to 14, which fit 48 bits exactly, and word 15 holds 2^48 as the end of the last
interval. The root quotient is below N_16(14) = 31,694,120, so 25 bits. The dematcher
rebuilds the root index in 49 bits, because blocks with x = 14 run from D(14) to D(15)
and cross 2^48, and it flags an index of 2^48 or more.

Table sizes
~~~~~~~~~~~

========================================  ====================  =======  =======  ==========
table                                     where                 entries  width    used words
========================================  ====================  =======  =======  ==========
root D_32(22, x), x = 0..15               root SRAM, 256 x 64   16       49       16 of 256
root divisors M_16(22 - x), x = 0..14     root SRAM             15       31       15 of 256
level 2 exact C_16(E, x), E <= 14         SRAM A, 128 x 64      240      25       120 of 128
level 2 bounded D_16(B, x), 8 <= B <= 22  SRAM B, 128 x 64      225      31       113 of 128
N_8, M_8, N_4, M_4, N_2, M_2              flops in each engine  88       3 to 16
========================================  ====================  =======  =======  ==========

SRAM A holds a row of eight words for each E, so that its address is {E, p} with no
adder. Each row holds C_16(E, x) for x = 1 to 16 (beyond x = E the count stays at
N_16(E)), so the four-step search needs no range check. SRAM B is packed, since a row
for each B would take 165 words. Its address is a base for B plus the search position,
and the engine computes both candidate addresses of a step one cycle ahead, so the
adder is off the compare-to-address path. Levels 3 to 5 compute their cumulative counts
from the N and M vectors with small multipliers (N_4 is at most 44), since storing them
would cost thousands of flops an engine.

The values of the words are computed by the reference model (``model/shaping_model.py``)
from N and M, and the table load that the testbench sends is generated from it.

Search
~~~~~~

At each node the first half's energy is the largest x with T(x) <= i, found by a
binary search of fixed length: x starts at 0, and for k from s - 1 down to 0, x grows by
2^k when T(x + 2^k) <= i. The root uses s = 4, level 2 uses s = 4 for the exact half and
s = 5 for the bounded half (positions above B count as larger than any index), and the
lower levels search in logic. Because T(0) = 0 and T is nondecreasing, zero-count
intervals at the low end resolve to the largest x, which is the only legal one.

Clocks, resets and modes
------------------------

=========  ==========  ==========================================================
clock      source      period
=========  ==========  ==========================================================
core_clk   west edge   709 ps in func and bist, 5 ns in shift
tck        west edge   40 ns, asynchronous to core_clk
=========  ==========  ==========================================================

=====  =========================================================================
mode   what runs
=====  =========================================================================
func   traffic, the configuration path, the TAP idle or reading status
shift  scan_en = 1 and test_mode = 1, every clock gate open, chains shift at 5 ns
bist   the TAP's BIST instruction holds traffic, waits until every engine is empty,
       and runs each partition's BIST at 709 ps
=====  =========================================================================

Every register in the core domain has a synchronous reset, because the kit's scan flops
have no asynchronous one. ``core_rst_n`` is asserted asynchronously at the pin and leaves
reset through a two-stage synchronizer, and the reset is then carried to the partitions
in registers of equal depth. ``trst_n`` resets the TAP state machine directly, on
assertion and on release. A host releases it with TMS high, which keeps the state
machine in Test-Logic-Reset whatever the release timing, so the TAP never misses the
first clocks after release. What each reset alone does is given in the interface
document.

Budgets
-------

Root search step
~~~~~~~~~~~~~~~~

The engine's critical path is the second cycle of a root search step. It starts at the
register that holds the SRAM's read data and passes a 49-bit compare, the two-input
address mux, the parity mux and the BIST mux to the SRAM's address pins. Of the 709 ps,
21 ps go to setup uncertainty and 55 ps to the SRAM's setup (50 ps with the 10% derate
of a typical-only macro). A clock-to-output of 100 to 120 ps at SS with 5% OCV leaves
about 480 ps for logic and wire.

Ports
~~~~~

North ports have 320 ps of input and output delay and south ports 280 ps, counted from
the mean clock arrival at the port registers. Every top port is registered at the pin,
and signoff holds those registers within 30 ps of their mean at every corner, so the
port registers along each edge hang on leaves of the same depth. In the partition, whose
limit is 5% of the period (35.45 ps), the tree builder balances the port registers with
the other 20,000 sinks, and the routed wires left some up to 40 ps early. After routing,
the partition's ECO stage measures them against the mean arrival at SS and puts a delay
buffer ahead of the clock pins of those more than 12 ps early.

Counting from the mean arrival keeps the insertion delay out of the budget only on
average. With 5% derates, early and late, on every cell and net of the clock, and no
credit for a common clock path on a path from a port, the reference register's late
arrival and the pin register's early one differ by a tenth of the latency plus the pin
register's own offset from the reference. At the top, where the port registers sit at the
end of a 1,712 um trunk, that difference decides whether a north input (320 ps of input
delay, 0 at least) has a delay that meets both setup at SS and hold at FF.

Let d be the delay from the port to the pin register's D pin (pad wire, input buffer, any
logic and any hold delay), and g the reference register's late arrival less the pin
register's early one at SS (at FF, the pin register's late arrival less the reference
register's early one). With T = 709 ps, 21 ps of setup uncertainty and 8 of hold, the pin
register's setup of 27 ps and hold of 1 ps, 320 ps of input delay and a margin of 5 ps on
each check,

* setup at SS: d_SS <= 709 - 21 - 27 - 320 - 5 - g_SS = 336 - g_SS;
* hold at FF: d_FF >= 8 + 1 + 5 + g_FF = 14 + g_FF.

Hold delay made of SLVT buffers is k = 1.83 (BUFx8) to 1.97 (BUFx2) times longer at SS than
at FF with the derates, against 2.0 to 2.6 in RVT, so the top's hold repair takes BUFx5 and
larger SLVT buffers. On one path g = 0.1 L + e at each corner, where L is the latency of the
two registers (mean of early and late) and e the pin register's nominal offset from the
reference. Both checks hold when the window

    W = 336 - 14 k - e_SS - k e_FF - 0.1 (L_SS + k L_FF)

is at least zero, so latency costs each north input a tenth of L_SS + k L_FF. A negative W
means that no hold delay meets both checks with 5 ps to spare.

===================================  =========  =====  =====  =============  =============
sign-off's reading                   trunk end  g_SS   g_FF   worst north W  setup / hold
===================================  =========  =====  =====  =============  =============
release 1.0 (runs/slack-retry-1)     711.7      146.5  101.6  -89.8          -42.3 / -26.8
release 1.1 (runs/clock-2, trial 5)  588.0      104.8  80.9   -6.7           +3.75 / +1.94
this layout (runs/signoff-top-7)     598.0      125.2  93.1   +2.1           +0.15 / +1.35
===================================  =========  =====  =====  =============  =============

(The trunk's end is its late arrival at SS; g is taken on each corner's worst path, in ps.)
In sign-off's reading release 1.0's trunk ended at 711 ps (late, SS), because its extraction
takes every wire at its layer's default width, and the port registers sat about 1,060 ps
down the clock. Release 1.1 takes about 230 ps out of that, 120 ps of it in the trunk (Clock
skew, below) and 100 ps in the partition's insertion at SS (48 at FF), which the taps' delay
chains follow. The partition's tree is built of SLVT buffers and every clock gate is an SLVT
ICGx4, so its insertion in the slow view fell from 302-361 ps to 213-253 ps (181-231 to
142-173 in the fast view). An estimate made with release 1.0's offsets (e of 40 ps at SS
and 21 at FF) left the worst north input at W = -45 (design review, case 4.4); the trials
came out better because the offsets fell with the SLVT tap trees and the shorter chains.
In this layout the take copy of the far east quarter sits beside the handshake pins and the
ECO gives back hold buffers where setup is short (runs/signoff-top-7.rst). Taking each
port's worst setup and worst hold (k = 1.87), every north input has W of +2.1 or more
(tx_in_data[307]) and every south input +43.5 or more, tx_in_valid +22.9. The margin is not
spread evenly, though. 20 north inputs have less than 5 ps of setup and 14 less than 5 ps
of hold, the worst at +0.15 ps (tx_in_data[13], which keeps 17 ps of hold) and +1.35 ps
(tx_in_data[281]).

The reference register is the one nearest the mean in the session that reads the
constraints, so the layout must be closed against the same pick that sign-off makes, on the
extracted wires of the finished layout. A pick made at the tree, on estimated wires, moved
the top's port windows by about 6 ps, which was enough to turn setup and hold at the
north outputs negative. The top's post-route ECO therefore reads the constraints again
after extraction, and flat timing through both levels takes the top's pick from a session
of the top alone, because a flat session would average over every partition register as
well (7.9 ps later at SS). That session holds both corners, so its pick is a compromise
between sign-off's two, and sign-off also extracts the trunk with a little more coupling:
it read the north inputs up to 5.3 ps worse in setup and 4.3 ps worse in hold than the ECO
did. The ECO's threshold swaps therefore aim at 7 ps of setup and keep 5 ps of hold.

Clock skew
~~~~~~~~~~

Skew through the hierarchy must stay within 120 ps. The top's clock runs on a trunk from
the clock port on the west edge to the middle of the die, where it splits into equal
branches to the eight partitions. Each partition's root gate sits beside its clock pin at
the end of a branch, and beside it a tap drives the top's own registers nearest to that
partition. A path between the top and a partition therefore shares its clock up to the
tap, and the on-chip variation of the trunk cancels on it. The port registers hang on
these taps, so their arrivals stay within 30 ps of their mean, from which the port budgets
count. A chain of delay buffers ahead of each tap brings its registers to the partitions'
mean arrival, which the partition's slow timing view gives, and the chains are set again
on the extracted wires after routing.

The trunk is most of the latency: every partition sits 1,712 um of trunk from the clock
port (913 um to the middle, then 457, 228 and 114 um of branches), since the branches are
equal. The routing limit leaves nothing above M7, and sign-off's extraction reads every
wire at its layer's default width, so the trunk is drawn at M6's default width of 0.032 um
and repeated for it. At that width the wire's delay grows with the square of the stage
length, and a chain of SLVT BUFx12f is fastest at 114 to 160 um a stage, 0.32 ps/um at SS
(``flow/scripts/trunk_stage.py``, with sign-off's reading of M6). The repeaters stand
114 um apart, 15 stages from the port to each root gate, and each branch starts with a
repeater of its own at the split, so that no repeater drives two runs. The runs along the
strip are drawn as fixed wires before global routing, each of the four levels on a track of
its own, three M6 spacings from any other wire, and the router joins the repeaters' pins to
them. Each run is drawn in pieces of at most 10 um: sign-off's extraction gives a drawn
segment one resistor with most of its capacitance at the far end, which read 3 to 6 ps a
stage slower than the distributed line that the flow extracts. In sign-off's reading the
trunk ends at 588 ps (late, SS) in runs/clock-2.rst, against 711 ps for release 1.0's
0.16 um runs, which it read at the default width too.

The flow's stock tree, used in the first layouts, balanced the top's registers against the
partitions' insertion delay through 35 buffers in series and left the port registers up
to 170 ps apart in the top's first whole sign-off run.

Static IR drop
~~~~~~~~~~~~~~

The requirement is 3% per rail at 1.25 times full-load power, which is 2.4% at full-load
power. The partition gets 0.6% and the top 1.8%, since their drops add. So that the drop
between the top's via stacks and the partition's straps is counted once, the landing
points of the stacks are an interface between the levels, fixed in
``flow/power_interface.mk``. The partition's supply pins are its M5 straps inside those
landing rows and nowhere else (700 pin shapes a rail), so its own IR run is fed only
there, and the top's run draws each partition's current at the same points. For IR, an SRAM
draws 2.5 mW (256 x 64) or 1.6 mW (128 x 64) at full load and nothing when disabled,
which is 28.5 mW a partition. These figures are estimates, because the kit's SRAMs have
a typical view only. The kit's SRAM Liberty charges 1.345 pJ on every clock edge (about
3.8 mW at 1.41 GHz, enabled or not), which signoff would add to the figures above, so
the signoff configuration names a run-time copy of each SRAM Liberty with its power
groups removed, made by ``flow/scripts/strip_sram_power.py``.

Power
~~~~~

Idle standard-cell power must be at most 15% of full load and partial-load power at
most 50%. Clock gates sit at three levels: one root gate a partition in the top, one
gate an engine, and the gates that synthesis infers on enabled registers. At least 95%
of flops must be behind a gate. SRAM clocks are gated in the wrappers on every cycle
without an access. No SRAM may be enabled in idle, and at partial load only the SRAMs
of the enabled engines.

Each load is a run of the top-level testbench, and its power is taken over a window of
that run:

=======  ==================  ======  ======================================================
load     testbench run       cycles  window
=======  ==================  ======  ======================================================
full     ``test=workload``   2,000   random payload at line rate each way on all 40
                                     engines, from 100 cycles after the first TX result
partial  ``test=partial``    1,000   engines 0 and 1 of each partition enabled by a mask
                                     beat, TX paced by ready to 40% of line rate and RX
                                     offered at the same rate, from 200 cycles after the
                                     mask beat
idle     ``test=idle``       602     no valid block, from the cycle after the last result
                                     left, with one mask write halfway
=======  ==================  ======  ======================================================

The idle and partial windows begin after the table load has finished and the engines
have drained. The table load is bring-up, and a table write opens every partition,
engine and SRAM whatever the mask, so it is kept out of the windows (the idle run loads
the tables again after its window). In the idle window the configuration path stays
live: the parser is clocked, and a configuration beat other than a table write, such as
a mask write or a status read, may arrive.

The windows are measured on the final netlists of both levels. The testbench runs in
the simulator on the top's routed netlist with the partition's routed netlist in all
eight instances, and records the activity of every net over the window. The window's
start and end come from the same run on the RTL, and the netlist run must open the
window in the same cycle. Power is then analysed on the flat hierarchy, with each
partition copy under its own activity and its own extracted parasitics, at the slow
corner (SS, 0.63 V, 100 C). We use that corner because it is the core's specified
operating point and one of the two that the flat timing check reads. Only the standard-cell groups
count (sequential, combinational and clock). The SRAM macros are left out, since their
power is the estimate given under Static IR drop. The simulation has no delays, so
glitch power is left out of every load.

The netlist runs start every flop and every SRAM word unknown and take the testbench's
reset, as the RTL runs do. One register needs help there. Between blocks the root search
picks its next SRAM address from two candidates that are both word 8, by comparing the
index with its word register, which has no reset. The RTL keeps that address known while
the word is unknown, but the gates do not. The first read of a block then returns an
unknown word, the search loads it, and the engine's TX amplitudes stay unknown from then
on. The runs therefore hold bit 48 of each engine's word at one, a word that no index
passes, until the engine's first block loads it. In the circuit the address is word 8
whatever the word holds, so the hold changes no result, and the word does not toggle
until that load either way.

SRAM enables are counted in the same windows from each macro's pins: the cycles with
``ce_in`` high and the rising edges at ``clk``. ``make check-power`` and
``make check-sram-enable`` run both checks.

Vt
~~

SLVT cells may be at most 28% of instances.

Engine
------

An engine takes one TX block and one RX block every 10 cycles and has a fixed latency in
each direction, independent of the data: 81 cycles for TX and 23 for RX, from the cycle
in which the block is at the engine's input to the cycle in which its result is at the
engine's output. Fixed latency is what lets the top restore order without reorder
buffers.

SRAM ports are shared by the parity of an engine-local cycle counter. The matcher reads
every SRAM only in even cycles and the dematcher only in odd ones. A block that arrives
on the wrong parity waits one cycle, and a block that did not wait is held one cycle at
the output. The counter runs on the engine's gated clock and stops while the engine's
gate is closed, so the parity that a block meets depends on how long the gate was closed
before it. That is free at the ports, because the wait and the hold give every block the
same latency and data and the engine reports empty in the same cycle either way. Table
writes and BIST reach the SRAMs only while the engine is empty. Assertions in the engine
check that no SRAM sees two requests in one cycle and that every block leaves exactly one
latency after it came in.

Matcher schedule
~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the block is at the engine's input, and s is the first
even engine cycle after it (1 or 2).

================================  ==========================================================
cycles                            work
================================  ==========================================================
s, s+2, s+4, s+6                  root search reads (word 8, then 4 or 12, and so on). Each
                                  word is registered in the next cycle, less the index, and
                                  compared in the cycle after to choose the next address
s+8                               read of the divisor M_16(22 - x), word 16 + x
s+9                               one of three root dividers loads (they take blocks in turn)
s+10 to s+34                      root division, 25 steps of one quotient bit
s+34 to s+44                      level 2: SRAM A search (4 steps) and SRAM B search (5 steps)
s+43 to s+59                      level-2 dividers, 13 steps each, two for each half in turn
s+57 to s+66                      level 3, two passes a node, then its divider
s+67 to s+78                      level 4, one node a cycle, and level 5 with the write of
                                  four levels at a time
s+79 or s+80                      ``tx_out_valid``, cycle 81 either way
================================  ==========================================================

At most nine blocks are in flight in the matcher. The root divider takes 25 cycles, so
three dividers take blocks in turn, and level 2 runs three slots behind the root. This
is the stage depth that review item R14 asked for.

Dematcher schedule
~~~~~~~~~~~~~~~~~~

Steps count from an aligned start, one step a cycle, and all SRAM reads fall on odd
engine cycles.

=============  ================================================================
step           work
=============  ================================================================
1 to 2         oct, half and total energies, the bounds of the last oct and quad,
               and the energy flags
2 to 11        exact quads through a three-stage pipeline, the bounded quad serially
3 to 13        four oct lanes fetch, multiply and add their terms
10, 12, 14     reads of SRAM A and root word x, of SRAM B, and of root word 16 + x
               (none for a flagged block)
12 to 20       multiply-accumulate, 25 x 8 bits a step: level 2, then the root
21 or 22       top bits resolved, the 2^48 flag checked, ``rx_out_valid``
=============  ================================================================

The dematcher makes no SRAM read outside the stored ranges, because a block whose
energies are flagged skips its reads.

Partition
---------

The partition receives each block with the number of the engine that the top's
distributor chose for it, so its dealing is a demultiplexer behind a register. Each
engine's results come back in dealing order, because every engine has the same latency,
and the partition merges them into one output register each way. Its latency is one
cycle more than the engine's (82 TX, 24 RX).

The partition's BIST controller runs March C- on its 15 SRAMs in parallel through the
engines' BIST ports, and compares every read with the expected word. It is started and
read by a level protocol: the top raises ``bist_run``, and the controller raises
``bist_done`` with ``bist_fail`` valid. Dropping ``bist_run`` aborts a run or clears the
result.

Top
---

=====================  =============================================================
unit                   job
=====================  =============================================================
pin registers          every payload, amplitude and handshake port registered at its
                       pin
config parser          carries out the four commands of a configuration beat, drains
                       the engines before table writes and broadcasts them
TX distributor         counts beats, deals block k of beat b to partition
                       2k + (b mod 2), chooses the engine, and computes ``tx_in_ready``
TX collector           gathers the four amplitude blocks of each beat
RX distributor         deals RX blocks the same way, or drops them as tokens
RX collector           gathers the four results of each beat, zero with the error flag
                       for a token
power control          one root clock gate and one SRAM enable a partition
reset control          core_rst_n synchronizer and its registers to every unit
TAP, BIST sequencer    1149.1 TAP, and the core-side sequencing of BIST
=====================  =============================================================

Every block slot of the pins feeds only the two partitions beneath it, so the data buses
never run more than about a quarter of the die. The handshake pins, the distributors'
engine slots and the parser sit in the middle of the die. Each engine choice is
registered there and again beside its partition, and table writes, enables, BIST levels
and resets reach the partitions through a register at each half, one at each quarter,
and one beside each partition, so that no hop spans more than about 450 um. Every reset
is six registers deep after its synchronizer, the partition's own port register being
the sixth. Every signal that leaves a partition is caught in a register beside it. The
wide data takes one register a block slot, shared by the two partitions beneath it, and
is delayed so that valid, engine number and data reach the partition in the same cycle.
The pin-to-pin latency is 88 cycles for TX and 30 for RX.

Ready
~~~~~

``tx_in_ready`` is driven from a register at its pin. It is computed in the middle of
the die from a copy of every engine's 10-cycle slot: a count for each engine, the first
and second enabled engine that each partition would take next in round-robin order, and
the class (b mod 2) of the next payload beat to be dealt. The core sees a beat one cycle
after it is taken, so ready for the next cycle has to cover two beats that the core has
not seen, the one that may be taken now and the one that ready would admit. Ready goes
high only if, whether or not the beat now is taken, every partition that either beat
would reach has its engine free in the cycle the beat is dealt. The engine choice reads
a successor table (for every engine, the next and second-next enabled engine of its
partition in round-robin order), which is loaded only after a mask change, so the flags
are a shallow function of registers. With all engines enabled, every slot ends exactly
when the next block for that engine arrives, so a beat is taken every cycle. With two
engines a partition, ready paces the source to 40% of the beats.

Because the synchronous reset reaches the pin registers only some cycles after
``core_rst_n`` falls, the handshake outputs are also cut by release flags cleared
straight from the pin. Each flag is a two-stage synchronizer followed by six more
stages, the depth of the carried reset, so it opens in the cycle in which that reset lets
go of the pin registers. No beat is taken or given from the assertion until then, however
short the reset.

Crossings
~~~~~~~~~

=================================  ============  ==============================================
signal                             scheme        reason
=================================  ============  ==============================================
BIST request, tck to core_clk      synchronizer  a level held at least one tck period
BIST restart token                 synchronizer  toggles once for each Update-IR with BIST
status snapshot request            synchronizer  a handshake toggle, one change a round
status snapshot acknowledge        synchronizer  a handshake toggle
status snapshot, 40 bits           qualified     held steady from one acknowledge to the
                                                 next, copied only after the acknowledge has
                                                 passed its synchronizer
core_rst_n                         reset         asserted asynchronously, released through two
                                                 stages
core_rst_n into the TAP flag       other         keeps a core reset shorter than a tck period
trst_n                             other         resets the TAP on assertion and release, and
                                                 tms high holds its state at release
=================================  ============  ==============================================

The discard count crosses inside the snapshot rather than as a Gray count, because a
reset moves it to zero in one step, which Gray coding does not cover.

Size
----

The first synthesis, at the slow corner with all three thresholds, gave 88,309 cells
for the partition (20,115 flops) and 13,516 for the top with the partitions as black
boxes. With high effort the partition is 85,016 cells (20,850 flops, of which 6,880 um2
of 20,542 um2 is SRAM) and the top 12,634 cells. After the change to twelve scan chains
the partition synthesizes to 83,728 cells with the same flops, and the top, after its
timing changes, to 16,980. The plan's estimate of 39,000 a
partition assumed an engine of about 7,000 cells. The engine came out at about 18,800
cells, mainly because levels 3 and 4 compute their cumulative counts from the flop
tables with many small products in each 10-cycle slot (about 6,500 cells), the
dematcher rebuilds levels 3 to 5 the same way (about 5,700 cells), and the flop tables
themselves take about 2,200 cells an engine. The whole design is therefore about
693,000 cells, against the 340,000 planned. Both levels stay within the specification's
size ceilings (78,000 and 56,000 planned cells, with 1.5 times that allowed). A
time-multiplexed level 3 was tried and saved about 1,100 cells an engine at a cost of
22 ps, which did not pay.

The scan chains follow from the flop count. At most 2,000 flops a chain, 20,850 flops a
partition need at least 11 chains, so the partition has 12 (about 1,740 flops each).
The top has one chain for each partition chain, seven of its own and one for the tck
registers, 104 in all.

Floorplan
---------

The partition's outline follows from the first synthesis at the 62% starting
utilization. Its 13,805 um2 of cells need 22,266 um2 of rows at 62%, and the 15 SRAMs
add 7,123 um2 and their halos about 720 um2, so the core needs 30,109 um2. With eight
partitions in a row, channels and strips, the whole die is about 10:1 when the
partition's height h satisfies 10h^2 + 322h = 8 x 30,109, which gives h = 140 um. The
core is therefore 216.0 x 140.4 um (520 rows, and 100 strap pitches across), and the
partition's die 218.16 x 142.56 um. This is larger than the plan's 200 x 100 um, because
the partition has about twice the planned cell area.

Each engine is an SRAM column (one 256 x 64 and two 128 x 64 macros, 16.72 um wide),
and columns face their logic in pairs, since the macros' pins are on their left edge.
Payload ports sit on the partition's north edge and amplitude ports on its south edge.
An SRAM blocks M2 to M4, and the partition routes no higher than M5, whose tracks run
north to south, so an east-west net can cross a column only where there is no SRAM. A
corridor of 20 rows (5.4 um, 112 M4 tracks) therefore runs through every column between
the root table and the level-2 tables, and the strips above and below the columns are
2.6 um lower for it. Without it, nets between two engines' strips went round the ends of
a column pair, 200 to 320 um of wire for 40 um of span, and every setup and slew miss of
the partition's third whole sign-off run lay on such a net. The partition's pins are eight
M5 widths (192 nm) deep, so that the top's via from an M6 track onto a pin, whose
enclosure reaches 27 nm past a crossing 80 or 144 nm in from the edge, stays on the pin.

The top's die is 1,827.36 x 182.52 um (10.0:1): eight partitions with 8.64 um channels
and 10.8 um at each end, a 21.6 um north strip and a 16.2 um south strip. The
partitions route to M5 and the top to M7. M8 and M9 carry power only. Bumps lie on a
50 um grid of 36 columns and three rows, whole columns alternately VDD and VSS, with
five M9 straps under each column and M8 straps across them.
