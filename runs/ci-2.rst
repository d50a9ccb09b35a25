CI-2: clean clone with the parts side by side
=============================================

``.ci/run`` from a fresh clone of commit 4b56d35 into an empty folder, with ``env -i``, an
empty HOME and no build folder (the script made a plain one), 23 December 15:16 to 15:52
(36 minutes; the run before it took 79). The machine also ran the partition's whole sign-off
run (runs/signoff-5.rst) for the first half hour. The script's exit status was not captured;
every part reported a pass:

- the model's test (24 passed), the sign-off command's lock, design, bench, mutants and
  coverage at both levels and the early runs at both levels (each SIGNOFF PARTIAL, with the
  lock not applicable outside the project's own folder);
- both levels to GDS; the flow's results: partition setup +0.22 ps, hold +8.08 ps, top setup
  -0.23 ps (a listed miss under kpalime_dm:slack), hold +10.47 ps, no router violation, the
  same figures as runs/flow-5.rst and runs/clock-1.rst (trial 4), so the flows repeated at
  eight cores what they gave at four;
- the own checks, 30 passed and 0 failed, check-flat as a listed miss (setup -12.3 ps,
  hold -7.5 ps, spread 63.3 and 55.6 ps); SLVT 15.87%, gating 99.20%, power 489.72 mW full,
  5.4% idle, 43.9% partial, from an unknown start and the testbench's reset;
- every check on its bad input, 26 caught and 0 missed.
