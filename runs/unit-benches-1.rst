Unit-benches-1: the TAP, dematcher and top smoke benches under make
===================================================================

Three unit testbenches in ``tests/units`` were run by no target, so nothing would notice if
they stopped building, as the engine's bench once did (runs/engine-gate-1.rst). Each now
has a run script, a ``check-*`` target among the own checks that CI runs, and a bad input
that builds the bench on a copy of one RTL file with one line changed, checked by the
script to differ in exactly that line. The benches and the RTL are unchanged; all three
built and passed as they stood.

=====================  =========================================  =====================================
check                  what the bench runs                        bad input and the line it fails on
=====================  =========================================  =====================================
``check-tap``          TAP controller and BIST sequencer as a     a core reset clears the sequencer's
                       1149.1 host drives them: IDCODE, STATUS,   last request value, so a request
                       BIST, resets in mid-run                    still high starts BIST again:
                                                                  "BIST started after a core reset
                                                                  with no new instruction"
``check-dematcher``    the dematcher with its SRAMs on the        a first half of exactly 14 flagged:
                       model's vectors (2,871 blocks), then on a  "FAIL case 1: got 1
                       corrupted table and a wrong cycle parity,  00000000000000000000, expected 0
                       both of which must fail                    d45216d4ffffffffffff"
``check-top-smoke``    the whole top RTL: table load, TX at full  the mask check skips partition 7:
                       rate, TX looped back into RX, RX errors,   "FAIL mask refused, previous kept
                       a partial mask, a table write in mid-      (cycle 3252)"
                       traffic, BIST with a stuck bit at
                       partition 7 (3,097 checks)
=====================  =========================================  =====================================

Runs
----

Each target once, one after another, on 24 December, on commit ee949e2 with these scripts
in the working tree (wall time on an otherwise idle machine). The four run scripts (the
engine's too) then took their shared steps from ``tests/units/bench.sh``: the start, the
one-line copy, the build and the run with its pass line. The copies it writes for the four
bad inputs are byte for byte the ones these runs built, and it stops with "changes 0 lines,
not one" on a sed script that matches nothing. All eight targets were run again on those
scripts, three at a time (5 minutes in all): the four checks passed and
the four bad inputs were caught on the lines above, the engine's on "engine clock ran 10
times while disabled and empty".

================================  ==========  =============================================
run                               time        verdict
================================  ==========  =============================================
own-check-tap                     21.9 s      pass
bad-tap                           24.2 s      caught
own-check-dematcher               13.5 s      pass
bad-dematcher                     13.3 s      caught
own-check-top-smoke               1:59.5      pass (build 1:50 on four cores, about 2 GB)
bad-top-smoke                     2:05.5      caught
================================  ==========  =============================================

Limits of these benches
-----------------------

Verilator has two states, so the TAP bench's check that no control output is unknown after
reset and the smoke bench's count of unknown handshakes cannot fail there. The four-state
run of the whole top (``check-known``) covers unknown outputs after reset. After its failing
line the bad smoke run stalls in a later wait and ends on the bench's time-out; that wait
was not traced.
