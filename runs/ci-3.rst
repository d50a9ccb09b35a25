CI-3: clean clone at flow-7
===========================

``.ci/run`` from a fresh clone of commit 69a6dbc into an empty folder, with ``env -i``, an
empty HOME and no build folder, 23 December 19:59 to 20:32 (33 minutes), beside the top's
whole sign-off run (runs/signoff-top-6.rst). The script ended with ``CI exit 0``.

- The model's test (24 passed); the sign-off command's design, bench, mutants and coverage
  at both levels and the early runs at both levels, each SIGNOFF PARTIAL with the lock not
  applicable outside the project's own folder.
- Both levels to GDS, the top through its ECO stage (61 faster and 3 slower swaps, as in
  runs/eco-top-1.rst). The flow's results::

      pass shaping_partition setup +0.22 ps
      pass shaping_partition hold +8.08 ps
      pass kpalime_dm setup +1.19 ps
      pass kpalime_dm hold +8.47 ps

  with no router violation at either level, the same figures as runs/flow-5.rst and
  runs/eco-top-1.rst, so both flows repeated from a clean checkout.
- The own checks, 12 passed and none listed as a miss: SLVT 15.88% of 809,916 instances,
  gating 99.20% of 173,055 flops, no unknown control output after reset, scan shift through
  12 and 104 chains, BIST through the TAP with 120 SRAMs watched and every one fully tested,
  equivalence of both synthesized and both routed netlists, flat timing met at SS and FF
  with a spread of 63.3 and 55.6 ps across 172,958 registers, power (below) and SRAM
  enables (none in idle, 48 of 120 at partial load, all on engines 0 and 1).
- Every check on its bad input: 14 caught, none missed (the flat check's bad case fails on
  skew, 367.2 ps at slow).

Standard-cell power at SS with both levels' extracted parasitics, SRAMs left out::

    load     total   of full
    full     489.75  100.0%
    partial  214.93   43.9%
    idle      26.42    5.4%

Commits after 69a6dbc change the layout pictures and their script (which CI does not run),
a comment in the Makefile, run records, runs/signoff.csv, the specification's text, the
integration notes and the README.
