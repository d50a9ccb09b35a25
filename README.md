# Kpalime-DM

Kpalime-DM is the shell-mapping matcher and dematcher of a 400G coherent DSP, in ASAP7 at
1.41 GHz (709 ps). On the transmit side it turns each 48-bit index into 32 amplitude
levels whose shell energy stays within 22, and on the receive side it turns 32 decided
amplitudes back into the index, at 180 G amplitudes/s each way. It is eight copies of one
hardened partition (`shaping_partition`, five shaping engines with three SRAMs each, 120
SRAMs in all) under a top level (`kpalime_dm`).

![The top level after routing: eight partitions in one row between the north and south strips](runs/kpalime_dm_final.png)

The partition alone is in `runs/shaping_partition_final.png`.

**The layouts here are those of commit 2dcfa74**, the scripts of that commit on the RTL of
commit 6acc89e. The partition's layout dates from commit c2ea8ac and is the same under
2dcfa74. Both levels are signed off on them (`SIGNOFF PASS`), and the figures below come
from those layouts unless a row says otherwise.

**Both levels are signed off.** The partition's whole sign-off run ended in SIGNOFF PASS
with setup +6.12 ps and hold +6.98 ps (runs/signoff-partition-3.rst, run 3). The top's whole
run, with `--record`, ended in SIGNOFF PASS with setup +0.15 ps and hold +1.35 ps, and its
deck judged no marker (runs/signoff-top-8.rst). What changed from one layout to the next,
and why, is in the run records listed in `runs/README.rst` and in the commit messages.

**Release 1.0 is commit a5448c3** (runs/release-1.rst), with the partition signed off and
the top not. Its figures are in that record and in the earlier rows of `runs/README.rst`.
No release run (`--release`) was made on the present layouts.

**RTL freeze.** The RTL is frozen at commit 6acc89e (runs/reset-repair-1.rst). A later RTL
change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| throughput, TX and RX | 127.66 amplitudes a cycle | 127.87 and 127.87 | testbench `test=workload`, goals of the top's sign-off run (runs/signoff-top-8.rst) |
| partial-load pacing | 40% of line rate | 51.2 amplitudes a cycle (40.0%) | testbench `test=partial`, figures of the partition's sign-off run (runs/signoff-partition-3.rst) |
| setup at SS, 5% OCV | 0 ps or more | partition +6.12 ps (sign-off), +1.28 ps (flow); top +0.15 ps (sign-off), +4.08 ps (flow); flat timing through both levels met | runs/signoff-partition-3.rst; runs/signoff-top-8.rst; `make check-flat` |
| hold at SS and FF | 0 ps or more | partition +6.98 ps (sign-off), +7.94 ps (flow); top +1.35 ps at FF (sign-off), +5.13 ps (flow); flat met | same |
| port budgets | north 320 ps, south 280 ps | in the constraints; port registers within 9.5 ps (partition) and 20.9 ps (top) of their mean against 35.45 ps (sign-off `clocks`) | runs/signoff-partition-3.rst; runs/signoff-top-8.rst |
| clock skew through the hierarchy | 120 ps at most | 48.9 ps at SS and 45.6 ps at FF across 172,970 registers; flat setup and hold met at SS and FF | `make check-flat` on these layouts, runs/ci-13.rst |
| SLVT share | 28% at most | 17.70% of 795,249 instances of the routed layouts | `make check-slvt` on these layouts, runs/ci-13.rst |
| flops behind clock gates | 95% at least | 99.18% of 173,067 flops of the synthesized netlists, gates at all three levels | `make check-gating` on these layouts, runs/ci-13.rst |
| idle power | 15% of full load at most | 7.7% (39.89 of 520.91 mW, standard cells at SS), runs starting from unknown flops and the testbench's reset; by the design review's estimate (case 4.9) most of the rise from 5.4% is the leakage of the SLVT clock gates and tree buffers | `make check-power` on these layouts, runs/ci-13.rst; runs/power-1.rst and runs/unknowns-1.rst for the method |
| partial-load power | 50% of full load at most | 45.6% (237.62 mW) | `make check-power` on these layouts, runs/ci-13.rst |
| SRAMs enabled in idle and partial load | none, and only the enabled engines' | idle 0 of 120; partial only engines 0 and 1 of each partition | `make check-sram-enable` on these layouts, runs/ci-13.rst |
| static IR drop at 1.25 times full load | 3% per rail (partition 0.6%, top 1.8%) | partition 0.31% on VDD and 0.32% on VSS; top 1.04% on VDD and 1.21% on VSS (sign-off) | runs/signoff-partition-3.rst; runs/signoff-top-8.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20; top 28 of 30 and 19 of 20; four of the five survivors are proved unreachable and the fifth (an engine gate held open) is caught by `make check-engine` | runs/signoff-partition-3.rst, runs/signoff-top-8.rst, runs/function-checks.rst, runs/engine-gate-1.rst |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.5% and 97.9% | signoff `coverage`, runs/signoff-partition-3.rst, runs/signoff-top-8.rst |
| size | about 39,000 cells a partition | 83,728 synthesized (the specification's Size section gives the cause) | synthesis, runs/ci-13.rst |

## Closed and open

Closed: the specification with its review tables, the reference model and its vectors, the
whole RTL at full size, the testbench (twelve runs, passing from zero, from random starts
and from all ones), constraints for the three modes, synthesis, floorplan with a routing
corridor through the partition's SRAM columns, power grid with SRAM landings that the deck
accepts, scan insertion with every chain shifting on the final netlists of both levels, BIST
through the TAP on the final netlists, clock trees at both levels (the partition's in SLVT,
the top's trunk at M6's default width in 15 stages, with taps, runs/clock-2.rst), the
post-route ECO stages of both levels, routing and GDS at both levels with no router
violation, the whole sign-off of both levels on these layouts (SIGNOFF PASS,
runs/signoff-partition-3.rst and runs/signoff-top-8.rst), equivalence of both routed
netlists with their RTL, the project's own checks on these layouts (SLVT share, gated flops,
unknown outputs after reset, scan shift, BIST, flat timing, idle and partial-load power,
SRAM enables, proofs of unreachable mutants, the engine's unit bench with its clock-gate
check, the TAP, dematcher and top smoke unit benches, layout integrity, equivalence and the
flow's results, 16 passed, and 18 of 18 bad inputs caught, runs/signoff-top-8.rst), the integration notes, release
1.0 at commit a5448c3 (runs/release-1.rst), and CI, which passed on a clean clone of commit
b9c06a5 with exit status 0 in 23 minutes, 34 of 34 parts (runs/ci-13.rst).

Open:

- no release run (`make signoff SIGNOFF_RUN_FLAGS=--release`) was made on these layouts;
- the north inputs close with little to spare in sign-off's reading: 20 have under 5 ps of
  setup and 14 under 5 ps of hold, the worst at +0.15 ps and +1.35 ps, although by each
  port's worst setup and hold every north input has a window of +2.1 ps or more
  (specification, Ports);
- the flow reads the north inputs' setup up to 13 ps better than sign-off does, mostly
  because the two extractions place the reference register's arrival differently
  (runs/signoff-top-7.rst), so the flow's figures of the top are no guide at the ports;
- the flow reads hold at the north outputs far worse than sign-off does (seen on release
  1.1's layout: rx_out_data[222] -6.18 ps against +48.09 ps), so its ECO slows output
  buffers that need no delay (runs/clock-2.rst).

Design review cases 3.6 and 4.7 (coupling onto the clock trunk) and 3.9 (single vias at the
trunk's repeater stubs, with no current limits in the kit) stay open risks that no run checks.

The sign-off runs on these layouts leave five mutants alive, three at the partition and two
at the top. Four of them (in level 3, level 4, the dematcher and the RX collector) are among
those proved unreachable (`tests/units/mutants/run.sh`, runs/function-checks.rst, which also
proves a fifth in the TX distributor). The last, an engine clock gate held open, changes only that
engine's SRAM slot parity, which no port shows, so the top's testbench cannot catch it and
the sign-off command still counts it as a survivor. The engine's unit bench checks that gate
and fails on the mutant (`make check-engine`, runs/engine-gate-1.rst). The
power runs start the netlists from unknown flops and SRAM words and take the testbench's
reset. From that start the gates lose the root search's SRAM address between blocks, which
the RTL keeps, so the runs hold one bit of each engine's search word until its first load
(runs/unknowns-1.rst). The partition's timing views carry its 5% OCV derates inside their
setup and hold checks (runs/views-1.rst). The top's constraints derate cell and net delays
only, which leaves a model's checks as written, so those derates count once at the top
(runs/views-2.rst); a level above that also derates timing checks would count them twice.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs the reference model's test, the sign-off command's `lock`, `design`, `bench`,
`mutants` and `coverage` checks at both levels, synthesis, the flow at full size through
GDS at both levels, the early sign-off run on each level's placed layout, the floorplan
and scan check, a check of each level's last flow report against `signoff/pending`, and
the project's own checks, each of which is also run once on a bad input. These parts run
side by side (`make -j 12` inside the target). The flows of the two levels stay in order,
with the partition's views and the top's synthesis between them, and each level's early
run starts once that level is placed. The own checks start after both flows and run at
most one netlist simulation at a time, because one netlist run of the whole design was seen
at 6.5 GB. Any failed part fails CI. `make signoff`
takes both levels to GDS and runs the whole sign-off command at each level and the own
checks; with `SIGNOFF_RUN_FLAGS=--release` both runs are release runs, as in
runs/release-1.rst. It runs outside CI, as does `make views`, which writes both levels' hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF and the SDC of each mode, with a
manifest) to `build/views/`.

Every result goes to `build/`, which the repository does not hold. A new checkout can
link it by hand to a larger disk (`ln -s /some/cache build`); `.ci/run` makes it a
plain folder when it is missing or when the link points nowhere.

The project needs the machine's `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, Yosys, KLayout
and Python 3. Synthesis, place and route, the four-state simulator and the equivalence
checker are the team's own tools. `tools/README.rst` names them, their versions and the
step that each one runs.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model of the shaping code and its test |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds macro and cell models for simulation |
| `tb/` | top-level testbench; its runs are listed in `tb/runs.txt` |
| `tests/` | generated table load and vectors (`tests/cases/`), unit benches (`tests/units/`) |
| `constraints/` | SDC of each level, for the modes func, shift and bist |
| `flow/` | flow settings and scripts: floorplan, pins, power grid, scan, clock tree, repair |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations, the specification's limits, and the open items |
| `tools/` | everything that names the team's own tools |
| `runs/` | table of runs and a record of each run that decided something |
