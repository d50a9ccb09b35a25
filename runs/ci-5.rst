CI-5: clean clone with the three new unit checks
================================================

``.ci/run`` from a fresh clone of commit 87408c7 into an empty folder, with ``env -i``, an
empty HOME and no build folder, under ``nice -n 15`` on an otherwise idle machine, 24
December 06:12 to 06:52 (39 minutes). The script ended with ``CI exit 0``.

- The model's test; the sign-off command's design, bench, mutants and coverage at both
  levels and the early runs at both levels, each SIGNOFF PARTIAL with the lock not
  applicable outside the project's own folder.
- Both levels to GDS, the top through its ECO stage, with the same flow figures as
  runs/ci-4.rst::

      pass shaping_partition setup +0.22 ps
      pass shaping_partition hold +8.08 ps
      pass kpalime_dm setup +1.19 ps
      pass kpalime_dm hold +8.47 ps

  and no router violation at either level.
- The own checks and their bad inputs: 34 passed, 0 failed (16 checks passed and 18 bad
  inputs caught). New since ci-4 are ``check-tap``, ``check-dematcher`` and
  ``check-top-smoke`` (runs/unit-benches-1.rst), each passing, and each bad input caught on
  its expected line::

      caught check-tap: ERROR 51260345: BIST started after a core reset with no new instruction
      caught check-dematcher: FAIL case 1: got 1 00000000000000000000, expected 0 d45216d4ffffffffffff
      caught check-top-smoke: FAIL mask refused, previous kept (cycle 3252)

- The other own checks gave ci-4's figures: SLVT 15.88% of 809,916 instances, gated flops
  99.20% of 173,055, flat timing met at SS and FF with a spread of 63.3 ps and 55.6 ps across
  172,958 registers, and standard-cell power at SS of
  489.75 mW at full load, 214.93 mW (43.9%) at partial load and 26.42 mW (5.4%) in idle.

The run took 39 minutes alone against ci-4's 46 beside the top's release run; the three
new checks add about four minutes of build, most of it the top smoke bench and its bad
copy, which run beside the flows' later stages.

Repeated on fd23bbe
-------------------

The same script on a fresh clone of commit fd23bbe (which adds the trunk's stage calculation
and leaves it out of the flow's stamps), 24 December 06:56 to 07:26 (30 minutes), ended with
``CI exit 0``: the same flow figures, no router violation, and 34 passed, 0 failed (16 own
checks, 18 bad inputs caught).

Repeated on 44e868e
-------------------

Once more on a fresh clone of commit 44e868e, whose unit-bench run scripts take their shared
steps from ``tests/units/bench.sh``, 24 December 07:45 to 08:14 (29 minutes): ``CI exit 0``,
the same flow figures, no router violation, and 34 passed, 0 failed (16 own checks, 18 bad
inputs caught on their expected lines).
