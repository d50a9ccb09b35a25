CI-8: the first clean clone of the shortened clock
==================================================

``.ci/run`` from a fresh clone of commit c1c4081 (the layout scripts of 8e5c3ba) into an empty
folder, with ``env -i``, an empty HOME and no build folder, under ``nice -n 15``, 24 December
17:44 to 18:28, beside the partition's second whole sign-off run. The script ended with
``CI exit 2``; 33 of 34 own checks and bad inputs passed.

Two parts failed:

- The flow-results check, rightly: the top's last flow report ended at hold -6.14 ps at the
  north outputs, and ``signoff/pending`` has no slack row::

      FAIL flow kpalime_dm hold -6.14 ps, and signoff/pending has no row kpalime_dm:slack

  The route stage had repaired hold against the port reference picked at the tree, and the
  ECO picks it again on the extracted wires. Commit b2f1430 reads the constraints again
  before the route stage's repair (runs/clock-2.rst, trial 5).
- ``check-power``: its workload netlist simulation stopped without its figure lines::

      FAIL power window workload: build/power/workload/run.log: 0 lines 'FIGURE workload_start_ns', expected one

  The kernel's log shows the simulator killed for memory (``Out of memory: Killed process
  9102 (poppy)``, with CI's processes marked to go first), while the partition's whole run
  shared the machine. The same check passed on the same layouts in the working build
  (runs/clock-2.rst). CI is run alone after this.

The flows reached GDS at both levels with no router violation, and the model's test, the
sign-off command's RTL checks and the early runs at both levels passed.

CI-9: commit a0a5127, alone
---------------------------

The same script on a fresh clone of commit a0a5127 (layout scripts of b2f1430), with nothing
else on the machine, 19:36 to 20:14 (37 minutes): ``CI exit 0``, 34 passed and 0 failed among
the own checks and their bad inputs. The flows' last reports::

    pass shaping_partition setup +4.66 ps
    pass shaping_partition hold +9.56 ps
    pass kpalime_dm setup +2.82 ps
    pass kpalime_dm hold +5.27 ps

with no router violation at either level. SLVT 19.01% of 791,928 instances, gated flops
99.20% of 173,055, flat timing met at SS and FF with a spread of 43.9 ps and 38.4 ps across
172,958 registers, and standard-cell power at SS of 525.26 mW at full load, 237.97 mW
(45.3%) at partial load and 40.38 mW (7.7%) in idle; at partial load 48 of 120 SRAMs enabled
or clocked, in idle none.
