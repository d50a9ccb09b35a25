Kpalime-DM interface
====================

Kpalime-DM sits between the outer FEC (north edge) and the inner FEC (south edge).
On the transmit side it takes four 80-bit blocks a beat and returns four blocks of 32
amplitudes a beat. On the receive side it takes four blocks of 32 decided amplitudes a
beat and returns four 80-bit blocks. This document gives everything that is visible at
the ports and in the TAP registers, and the outcome wherever two requests meet on one
resource. Every number that verification needs is stated here once.

Ports
-----

All ports except the TAP pins are synchronous to ``core_clk``.

================  =====  =====  ========================================================
port              width  dir    meaning
================  =====  =====  ========================================================
tx_in_data        320    in     four TX blocks, block k in bits 80k+79..80k
tx_in_valid       1      in     a beat is offered
tx_in_config      1      in     the offered beat is a configuration beat
tx_in_ready       1      out    the beat is taken in a cycle with valid and ready high
tx_out_amp        384    out    four amplitude blocks, block k in bits 96k+95..96k
tx_out_valid      1      out    tx_out_amp holds a beat (no back-pressure)
rx_in_amp         384    in     four decided amplitude blocks, same layout as tx_out_amp
rx_in_valid       1      in     rx_in_amp holds a beat (no back-pressure)
rx_out_data       320    out    four RX blocks, same layout as tx_in_data
rx_out_valid      1      out    rx_out_data holds a beat
rx_out_error      4      out    bit k flags block k of the beat (its 80 bits are zero)
core_clk          1      in     core clock, 709 ps
core_rst_n        1      in     core reset, active low, asynchronous assertion
tck, tms, tdi     1      in     IEEE 1149.1 test access port
tdo               1      out    IEEE 1149.1 test data out, changes on the falling edge
trst_n            1      in     TAP reset, active low, asynchronous assertion and release
scan_en           1      in     scan shift enable
test_mode         1      in     test mode, opens every clock gate
scan_in           n      in     scan chain inputs (n is given in the specification)
scan_out          n      out    scan chain outputs
================  =====  =====  ========================================================

Block formats
~~~~~~~~~~~~~

A TX block (and an RX output block) holds a 48-bit index in bits 47..0 and 32 sign
bits in bits 79..48. Sign j is bit 48+j.

An amplitude block holds 32 amplitudes. Amplitude j occupies bits 3j+2..3j: bits
3j+1..3j are its level (0 to 3, for amplitudes 1, 3, 5, 7) and bit 3j+2 is its sign.
Amplitude j is leaf j of the shaping tree, so amplitudes 0 to 15 form the first half.
The sign of amplitude j is sign j of the block, unchanged.

Shaping code
------------

N_n(e) is the number of sequences of n levels whose sum is e, and M_n(b) the number
whose sum is at most b. A block's energy is the sum of its 32 levels and is at most 22.
The tree splits a node of n amplitudes into two halves of n/2. A node is either exact
(energy exactly E) or bounded (energy at most B). The root is bounded with B = 22.

For a node with index i, the first half's energy x is the largest x with T(x) <= i,
where T is the node's cumulative pair count:

* exact: T(x) = C_n(E, x) = sum over y < x of N_{n/2}(y) * N_{n/2}(E - y)
* bounded: T(x) = D_n(B, x) = sum over y < x of N_{n/2}(y) * M_{n/2}(B - y)

with N and M zero for a negative argument. Then r = i - T(x), the second half's count
is c = N_{n/2}(E - x) (exact) or M_{n/2}(B - x) (bounded), the first half is exact with
energy x and index r div c, and the second half is exact with energy E - x or bounded
by B - x, with index r mod c. A leaf that is exact with energy E has level E. A leaf
that is bounded by B with index i has level i.

The dematcher rebuilds a node's index as T(x) + i1 * c + i2 from its halves' indices
i1 and i2, with x the first half's energy.

An RX block is flagged (``rx_out_error``, all 80 bits zero) when its energy is above
22, when its first half's energy is above 14, or when its rebuilt index is 2^48 or more.

Configuration beats
-------------------

A beat offered with ``tx_in_config`` high is a configuration beat. Each of its four
80-bit slots holds one command, and the slots are carried out in the order 0, 1, 2, 3.

======  ==========================  ===============================================
bits    field                       meaning
======  ==========================  ===============================================
79..76  opcode                      0 no operation, 1 table write, 2 engine mask,
                                    3 tables complete, others no operation
75..72  target (table write)        0 root SRAM, 1 level-2 exact SRAM (A),
                                    2 level-2 bounded SRAM (B), 3 flop tables,
                                    4 to 15 write nothing, but hold traffic as
                                    a table write does
71..64  address (table write)       word address (7 bits used for targets 1 and 2)
63..0   data (table write)          the word
39..0   mask (engine mask)          bit 5p+e enables engine e of partition p
======  ==========================  ===============================================

A table write goes to the same address of every one of the 40 engines, whatever the
engine mask. The tables count as invalid after a core reset and after any BIST run,
and become valid when a "tables complete" command has reached every engine. The
project's table load writes every table and then sends "tables complete"; the block
does not check which addresses were written.

Table layouts
~~~~~~~~~~~~~

All tables are computed by the reference model from N and M.

Root SRAM (256 x 64):

* word x, for x = 0 to 15: bits 48..0 hold min(D_32(22, x), 2^48). Word 0 is zero, and
  word 15 is 2^48 because D_32(22, 15) is above 2^48.
* word 16 + x, for x = 0 to 14: bits 30..0 hold M_16(22 - x).
* every other word and bit is zero.

Level-2 exact SRAM A (128 x 64): word 8E + p, for E = 0 to 14 and p = 0 to 7, holds
C_16(E, 2p + 1) in bits 24..0 and C_16(E, 2p + 2) in bits 56..32. Words 120 to 127
and the other bits are zero.

Level-2 bounded SRAM B (128 x 64): entry k(B, x) = S(B) + x - 1, for B = 8 to 22 and
x = 1 to B, where S(B) is the sum of b for b = 8 to B - 1. Entry k is in word k div 2,
bits 30..0 for an even k and bits 62..32 for an odd k, and holds D_16(B, x). 225
entries fill words 0 to 112.

Flop tables (target 3), data in the low bits of the word:

=======  ========  =====  ============================
address  entries   bits   content
=======  ========  =====  ============================
0 + e    e 0..24   13     N_8(e)
32 + b   b 0..22   16     M_8(b)
64 + e   e 0..12   6      N_4(e)
80 + b   b 0..12   9      M_4(b)
96 + e   e 0..6    3      N_2(e)
104 + b  b 0..6    5      M_2(b)
=======  ========  =====  ============================

Writes to other flop-table addresses are ignored. M_4(b) for b above 12 is M_4(12),
and M_2(b) for b above 6 is M_2(6). Level 5 uses N_1 and M_1, which are fixed.

Transmit path
-------------

A payload beat is taken when ``tx_in_valid`` and ``tx_in_ready`` are high and
``tx_in_config`` is low. A beat that has not been taken may be changed or withdrawn.
While the tables are valid, every payload beat taken gives exactly one ``tx_out_valid``
beat, in the order taken, after a fixed latency. Block k of the output beat holds the
amplitudes of block k of the input beat.

``tx_in_ready`` is driven from a register. It is low:

* while the core is in reset, and until the reset has reached every partition;
* from the cycle after a configuration beat is taken until its commands are done;
* while a table write waits for the engines to empty and while it is carried out;
* after a "tables complete" command until every engine holds valid tables;
* while a BIST run holds traffic;
* while the tables are valid and the engines that would take the next beat are busy.

While the tables are invalid, ``tx_in_ready`` is high except in the cases above, and
payload beats taken are discarded and counted (STATUS bits 31..16). So payload taken
before the "tables complete" beat is lost, and payload taken after it is shaped, with
no gap needed by the source.

Block k of payload beat b (counted from reset) goes to partition 2k + (b mod 2). Each
partition deals its blocks round-robin to its enabled engines. A TX beat waits until the
next engine is free, and an RX block goes to the first free enabled engine from the next
one on. An engine takes one block per 10 cycles in each direction. With all 40 engines
enabled, a beat can be taken every cycle. With two engines a partition, a partition takes
one block per 5 cycles and ``tx_in_ready`` paces the source to 40% of the beats.

Receive path
------------

``rx_in_valid`` beats are counted from reset, and block k of beat b goes to partition
2k + (b mod 2) like the TX blocks. Every RX beat gives exactly one ``rx_out_valid`` beat
in order, after a fixed latency. A block is returned as its rebuilt index and its signs,
or as 80 zero bits with ``rx_out_error`` set when:

* the block is flagged by the dematcher (see Shaping code);
* the tables are invalid, a table write is waiting or in progress, or a BIST run holds
  traffic (the block is not dealt);
* its partition has no enabled engine free (RX overflow, which sets STATUS bit 2).

RX beats that arrive while the core is in reset give no output. RX beats that arrive
before the cycle in which ``tx_in_ready`` first rises after ``core_rst_n`` is released may
give no output, and every later one is answered.

Engine mask
-----------

The engine mask resets to all 40 engines enabled. An engine-mask command that leaves
some partition with no enabled engine is rejected: the previous mask stays, and STATUS
bit 3 is set. A mask change needs no drain. It applies from the next block dealt, and a
disabled engine finishes the blocks it holds.

Resources shared by several requests
------------------------------------

=====================  ===================================================================
resource               outcome when requests meet
=====================  ===================================================================
engine SRAM port       The matcher reads only in even cycles of the engine's own parity
                       counter and the dematcher only in odd cycles, so they never meet. A
                       block whose first read would fall on the wrong parity waits one
                       cycle, and a block that did not wait is held one cycle at the
                       output, so latency is fixed.
SRAM port, table       Table writes and BIST reach an SRAM only while every engine is empty,
write and BIST         so they never meet a read.
TX beat and table      A configuration beat and a payload beat are never taken together:
write                  ready is low from the cycle after a configuration beat is taken.
configuration beat     A beat taken before the run holds traffic is carried out before the
and BIST run           run reaches any SRAM.
RX beat during table   The RX block is not dealt and comes out in its place with
write or BIST          ``rx_out_error`` set.
engine slot            The top deals a block only to an engine that is free. A TX beat waits
                       (ready low), and an RX block is dropped as an overflow.
engine mask command    Applies from the next block dealt. Blocks in flight finish.
and blocks in flight
=====================  ===================================================================

Resets
------

``core_rst_n`` resets the core_clk domain. It is asserted asynchronously and released
through a two-stage synchronizer, and the reset is then carried to the partitions in
registers. A core reset alone:

* clears every block in flight, with no output for them;
* drops ``tx_in_ready``, ``tx_out_valid`` and ``rx_out_valid`` as soon as ``core_rst_n`` falls,
  without waiting for a clock edge, and holds ``tx_in_ready`` low until the reset has
  reached every partition;
* leaves the tables invalid, the engine mask at all engines and the counters at zero;
* leaves the TAP running. STATUS bit 0 reads 1 while the core is in reset.
* ends a BIST run in progress as aborted (BIST status bit 2 and STATUS bit 4).

``trst_n`` resets the TAP directly, on assertion and on release, so the TAP leaves
Test-Logic-Reset on the first rising edge of ``tck`` with ``tms`` low after release. A TAP
reset alone ends any BIST instruction, aborts the partitions' BIST controllers through
the tck to core_clk crossing, leaves the tables invalid if a BIST run had started, and
leaves traffic otherwise undisturbed.

The first access after a reset ends, in either domain, is served normally: a payload or
configuration beat offered in the first cycle that ``tx_in_ready`` is high is taken.

Test access port
----------------

The instruction register is 4 bits long and captures 0001. Test-Logic-Reset selects
IDCODE.

===========  =====  ====================================================================
instruction  code   data register
===========  =====  ====================================================================
IDCODE       0001   32 bits, 0x1D340001 (manufacturer field zero, assigned at integration)
STATUS       0010   32 bits, read only, captured in Capture-DR (see below)
BIST         1000   32 bits, read only. Update-IR with BIST starts a BIST run
BYPASS       1111   1 bit; every code not listed selects BYPASS too
===========  =====  ====================================================================

STATUS register:

=======  ==================================================================
bits     content
=======  ==================================================================
0        the core is in reset
1        the tables are valid
2        RX overflow seen (sticky, cleared by a core reset)
3        engine mask rejected (sticky, cleared by a core reset)
4        a BIST run was aborted by a core reset (sticky, cleared by a new run)
15..5    zero
31..16   payload beats discarded while the tables were invalid (saturating)
=======  ==================================================================

Bit 0 passes its own synchronizer. The other bits show the core as it was up to eight
rising edges of ``tck`` before the capture, counting edges only, because the crossing
refreshes them on ``tck``, so after ``tck`` has been stopped the first capture can show
the state of when it stopped.

BIST register:

=======  ==================================================================
bits     content
=======  ==================================================================
0        a run is in progress
1        the run has finished
2        the run was aborted (TAP reset, new instruction, or core reset)
7..3     zero
15..8    partition p failed (bit 8 + p)
23..16   partition p has finished (bit 16 + p)
31..24   zero
=======  ==================================================================

The BIST register shows the run as it was up to eight rising edges of ``tck`` before the
capture, as STATUS does, and shows only the run of the last Update-IR with BIST.

A BIST run holds traffic as a table write does, waits until every engine is empty, and
then runs March C- on each partition's 15 SRAMs in turn, partition 0 first, at core_clk.
Loading another instruction or resetting the TAP aborts the run. Any run that reaches
the SRAMs leaves the tables invalid, so the host reloads them afterwards. A run aborted
while it still waits for the engines to empty has touched no SRAM and leaves the tables
as they were.

Loading BIST again (a new Update-IR) restarts the run, whether it is in progress or has
finished. A core reset clears the results of a finished run. A BIST instruction loaded
while the core is in reset, or within about three tck periods after it ends, ends at
once as aborted by a core reset. STATUS bit 4 is cleared by a new run and by ``trst_n``,
and kept through Test-Logic-Reset reached with ``tms``.

The instruction register is loaded on the rising edge of ``tck`` that leaves Update-IR.
``tdo`` is driven low outside Shift-IR and Shift-DR, since the port has no tri-state.
