CI-4: clean clone at the release commit
=======================================

``.ci/run`` from a fresh clone of commit a5448c3 (the release commit, runs/release-1.rst)
into an empty folder, with ``env -i``, an empty HOME and no build folder, under ``nice -n
15``, 24 December 02:31 to 03:17 (46 minutes), beside the top's release run at eight cores.
The script ended with ``CI exit 0``. A guard was set to stop the CI run if the machine's
free memory fell under 4 GB, so that the release run kept its memory; it never acted.

- The model's test, 24 passed; the sign-off command's design, bench, mutants and coverage at
  both levels and the early runs at both levels, each SIGNOFF PARTIAL with the lock not
  applicable outside the project's own folder.
- Both levels to GDS, the top through its ECO stage. The flow's results::

      pass shaping_partition setup +0.22 ps
      pass shaping_partition hold +8.08 ps
      pass kpalime_dm setup +1.19 ps
      pass kpalime_dm hold +8.47 ps

  with no router violation at either level: the same figures as runs/ci-3.rst.
- The own checks and their bad inputs: 28 passed, 0 failed (13 checks passed and 15 bad
  inputs caught). New since ci-3 is ``check-engine`` (runs/engine-gate-1.rst): the engine
  bench passed 3,428 checks, and its bad input, the engine gate with its test enable tied
  high, was caught with the engine clock running 10 times while disabled and empty.
- Figures of the own checks, the same as ci-3: SLVT 15.88% of 809,916 instances; flat timing
  met at SS and FF with a spread of 63.3 ps and 55.6 ps across 172,958 registers; scan
  shift through the partition's 12 chains and the top's 104 (8 of the top's own flops and 96
  through the partitions); gated flops 99.20%; BIST through the TAP; standard-cell power at SS::

      load     total   of full
      full     489.75  100.0%
      partial  214.93   43.9%
      idle      26.42    5.4%

  and SRAM enables (none in idle, only engines 0 and 1 at partial load).

Commits after a5448c3 change run records, the README and the pending rows' citations only.
