Engine-gate-1: a test for the engine gate held open
=====================================================

The sixth survivor of the sign-off command's mutants draw at the top holds one engine's
clock gate open (``clock_gate.sv:8``, the test enable of engine 0's gate in partition 0
stuck at 1). It changes no port of the partition or the top in any cycle
(runs/function-checks.rst), and the top's testbench reads ports only, because the
command runs it on the routed netlists too and its bench rules keep it out of the
design. A check on the gate therefore has to sit where the gate is a port or a signal of
the bench's own design: the engine.

The engine's unit bench (``tests/units/engine``) already held such a check
(``check_engine_gate``): after the model's vectors it disables the engine, lets three
cycles pass, and counts the rising edges of the engine's gated clock over ten more, which
must be none; then one table write must give exactly one edge. No target ran that bench,
and it no longer built (its file list lacked the reset watch, and the matcher's lint
stopped on the watch's start values). Commit 2381fb1 mends both, and ``make
check-engine`` now runs it among the own checks (commit 14da22a). Its bad input,
``check-engine-bad``, builds the same bench on a copy of the engine in the build folder in
which the gate's test enable is tied high, which is the drawn mutant on the engine; the
RTL and the draw are unchanged.

Runs on commit 14da22a's tree, Verilator 5.046, 23 December::

    make own-check-engine    pass check-engine (3,428 checks passed, 0 failed; the corrupted
                             table word fails 323 of them, as it must), 40 s
    make bad-engine          caught check-engine: MISMATCH at cycle 39617: engine clock ran
                             10 times while disabled and empty

The bad run also fails the table-write check (four edges for one write instead of one).

What this does not do: the sign-off command's mutants check still counts the mutant as a
survivor, since its benches are the top's testbench, which cannot see the gate. The
top's draw stays at 28 of 30 and 19 of 20 in control caught (runs/signoff-top-6.rst),
within its bars. The partition's testbench run with engine 0 masked under traffic, which
an earlier scratch build tried, was not added: the mutant leaves every port unchanged in
it (runs/function-checks.rst).
