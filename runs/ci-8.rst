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
