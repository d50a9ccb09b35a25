Second whole sign-off of the partition
======================================

The whole sign-off command ran on the partition's layout of flow-2 (scripts of commit
138d912, without the test-enable move of commit 54ea8a9), at eight cores and with
``--record``, from 14:12 to about 15:00. The verdict was SIGNOFF FAIL with 24 checks
passed. Slack and electrical are open items that ``signoff/pending`` lists. The two
failures were stale rows of that file (gatesim and record), which nothing failed under
any more and which are now removed. The run wrote the partition's 24 figures to
``runs/signoff.csv``.

::

    OPEN  electrical   10 of 19 items passed, 534 s
          fail slew/func/SS: 1 pins over; worst load_slew20947/A 0.3401 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed, 541 s
          fail setup/func/SS: -0.005956 ns (at least 0), g_engine[2].u_engine.u_root_sram.u_macro/rd_out[0]
               to g_engine[2].u_engine.u_matcher.u_root_search.difference[30]$_DFFE_PP_/D; 6 of 46472 endpoints miss
    FAIL  gatesim      18 of 19 items passed, 2570 s
          fail pending/*: nothing fails under the pending row shaping_partition:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 2637 s
    PASS  power        3 of 3 items passed, 2700 s
    PASS  ir           2 of 2 items passed, 2797 s
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row shaping_partition:record: remove the row
    figures: ... power_mw=69.3 period_ns=0.709 setup_slack_ns=-0.005956 hold_slack_ns=0.009481 ...

=====================  ======================  ======================
item                   signoff-partition-1     this run
=====================  ======================  ======================
setup, func/SS         -299.6 ps, 257 ends     -6.0 ps, 6 ends
hold                   +2.3 ps                 +9.5 ps
pins over slew         77 (worst 668 ps)       1 (340 ps)
gate-level runs        fail (reset order)      pass, 18 of 19 items
mutants caught         93% and 90%             caught all but 2 of 30 and 1 of 20
=====================  ======================  ======================

Every check but those two passed, among them equiv, lvs, drc, ir, power, clocks, sdc,
constrained and exceptions. The gate-level runs now pass from random starts, since the
reset watch of commit 7311b27 holds the assertions until reset has reached them.

Not run in this session: a whole sign-off of the top, which the time left did not allow
after this run, and any whole run on the layouts with the test-enable move.

Surviving mutants
-----------------

The sweep blocks of commit 4f7ec50 catch the mutant of engine 4's N_8 table entry. Three
survive in this draw and are open:

* ``shaping_level4.sv:105``, bit 6 of ``products[0]`` stuck at 0 (engine 2). The product
  is N_2(0) x X, at most 16 with the model's tables, so bit 6 is never set. A test would
  need a flop-table load other than the model's, whose expected output the specification
  does not yet define.
* ``shaping_level3.sv:227``, bit 0 of ``products[2]`` stuck at 0 (engine 4). The factor is
  10 or 20 with the model's tables, so the product is always even. Same limit as above.
* ``shaping_dematcher.sv:113``, ``step[2]`` stuck at 1 on ``oct_bound`` (engine 2). By
  reading of the RTL only, the always-on enable looks unobservable unless two RX blocks
  reach one engine within about 8 cycles, which the dealing prevents. No run has shown
  this.

All three are unreachable under the specification's tables, as proofs on their units show
(runs/function-checks.rst). The spacing of RX blocks plays no part in the dematcher
mutant, so the reading above is wrong.
