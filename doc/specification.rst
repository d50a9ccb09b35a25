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

=======================================  ====================  =======  ======  ==========
table                                    where                 entries  width   used words
=======================================  ====================  =======  ======  ==========
root D_32(22, x), x = 0..15              root SRAM, 256 x 64   16       49      16 of 256
root divisors M_16(22 - x), x = 0..14    root SRAM             15       31      15 of 256
level 2 exact C_16(E, x), E <= 14        SRAM A, 128 x 64      240      25      120 of 128
level 2 bounded D_16(B, x), 8 <= B <= 22 SRAM B, 128 x 64      225      31      113 of 128
N_8, M_8, N_4, M_4, N_2, M_2             flops in each engine  88       3 to 16
=======================================  ====================  =======  ======  ==========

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
port registers along each edge hang on leaves of the same depth.

Clock skew
~~~~~~~~~~

Skew through the hierarchy must stay within 120 ps. The top's tree balances against the
clock latency that each partition's timing view gives.

Static IR drop
~~~~~~~~~~~~~~

The requirement is 3% per rail at 1.25 times full-load power, which is 2.4% at full-load
power. The partition gets 0.6% and the top 1.8%, since their drops add. For IR, an SRAM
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
without an access.

Vt
~~

SLVT cells may be at most 28% of instances.
