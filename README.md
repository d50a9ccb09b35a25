# Kpalime-DM

Kpalime-DM is the shell-mapping matcher and dematcher of a 400G coherent DSP, in ASAP7 at
1.41 GHz (709 ps). On the transmit side it turns each 48-bit index into 32 amplitude
levels whose shell energy stays within 22, and on the receive side it turns 32 decided
amplitudes back into the index, at 180 G amplitudes/s each way. It is eight copies of one
hardened partition (`shaping_partition`, five shaping engines with three SRAMs each, 120
SRAMs in all) under a top level (`kpalime_dm`).

![The top level after routing: eight partitions in one row between the north and south strips](runs/kpalime_dm_final.png)

The partition alone is in `runs/shaping_partition_final.png`.

**The layouts here are those of commit b2f1430** (the partition's is unchanged since 8e5c3ba,
which shortened the clock at both levels), built so
that the top's timing closes in the sign-off command's own reading (runs/clock-2.rst). The
partition's tree and clock gates are SLVT, which cut its insertion delay at SS from 302-361
ps to 213-253 ps. The top's trunk is drawn at M6's default width, the only width that the
command's extraction reads as drawn, with 15 SLVT repeaters from the port to each root gate,
and its runs are drawn in 10 um pieces so that the command reads them as a distributed line.
The figures below come from those layouts unless a row says otherwise.

**The partition is signed off again; the top passes slack and clocks, with its whole run not
repeated.** The partition's whole sign-off run on these layouts passed 28 checks and failed
only `record`, because its wire length had moved 2.9% from `runs/signoff.csv`; run again with
`--record`, it ended in SIGNOFF PASS with the same figures (runs/signoff-partition-2.rst). On
the top, `signoff run --only slack` passes (setup +3.75 ps, hold +1.94 ps, against -42.3 and
-26.8 ps for release 1.0; trial 5 of runs/clock-2.rst) and `--only clocks` passes 24 of 24.
The old pending slack row is gone, since the command noted on trial 4 that nothing failed
under it. The top's whole run (deck, LVS, power, IR, gate-level simulation and the rest) was
not repeated on these layouts; it is listed as open below. A 5 ps margin on both checks is
reached at every port but tx_in_valid, whose window is 6.7 ps short of it (specification,
Ports).

**Release 1.0 is commit a5448c3** (runs/release-1.rst): the partition signed off, the top
open on its slack and the two deck rows. Its figures are in that record and in the earlier
rows of `runs/README.rst`.

**RTL freeze** is declared at commit 7311b27, the last RTL change. Every run since used
that RTL. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| throughput, TX and RX | 127.66 amplitudes a cycle | 127.87 and 127.87 | testbench `test=workload`, goals of both release runs (runs/release-1.rst) |
| partial-load pacing | 40% of line rate | 51.2 amplitudes a cycle (40.0%) | testbench `test=partial` |
| setup at SS, 5% OCV | 0 ps or more | partition +8.33 ps (sign-off), +4.66 ps (flow, ci-9); top +3.75 ps in sign-off (`--only slack`), +2.82 ps in the flow; flat timing through both levels met (+4.7 ps inside the partitions, +9.9 ps inside the top) | runs/signoff-partition-2.rst; runs/clock-2.rst (trial 5); `make check-flat` |
| hold at SS and FF | 0 ps or more | partition +9.02 ps (sign-off), +9.56 ps (flow, ci-9); top +1.94 ps at FF in sign-off, +5.27 ps in the flow; flat met | same |
| port budgets | north 320 ps, south 280 ps | in the constraints; the partition's port registers within 14.9 ps of their mean against 35.45 ps (sign-off); the top's `clocks` check passes | runs/signoff-partition-2.rst; runs/clock-2.rst |
| clock skew through the hierarchy | 120 ps at most | 43.9 ps at SS and 38.4 ps at FF across 172,958 registers; flat setup and hold met at SS and FF | `make check-flat`, runs/ci-8.rst (ci-9) |
| SLVT share | 28% at most | 19.01% of 791,928 instances of the routed layouts | `make check-slvt`, runs/ci-8.rst (ci-9) |
| flops behind clock gates | 95% at least | 99.2% of 173,055 flops of the synthesized netlists, gates at all three levels | `make check-gating`, runs/ci-8.rst (ci-9) |
| idle power | 15% of full load at most | 7.7% (40.38 of 525.26 mW, standard cells at SS), runs starting from unknown flops and the testbench's reset; by the design review's estimate (case 4.9) most of the rise from 5.4% is the leakage of the SLVT clock gates and tree buffers | `make check-power`, runs/ci-8.rst (ci-9); runs/power-1.rst and runs/unknowns-1.rst for the method |
| partial-load power | 50% of full load at most | 45.3% (237.97 mW) | `make check-power`, runs/ci-8.rst (ci-9) |
| SRAMs enabled in idle and partial load | none, and only the enabled engines' | idle 0 of 120; partial only engines 0 and 1 of each partition | `make check-sram-enable`, runs/ci-8.rst (ci-9) |
| static IR drop at 1.25 times full load | 3% per rail (partition 0.6%, top 1.8%) | partition 0.31% on VDD and 0.36% on VSS; top 0.99% on VDD and 1.26% on VSS (both sign-off, these layouts) | runs/signoff-partition-2.rst; runs/clock-2.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition passes (these layouts); top as in release 1.0: 28 of 30 and 19 of 20 in control; of the 6 survivors 5 proved unreachable and the sixth (an engine gate held open) caught by `make check-engine` | runs/signoff-partition-2.rst, runs/release-1.rst, runs/function-checks.rst, runs/engine-gate-1.rst |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.5% and 97.9% | signoff `coverage`, runs/release-1.rst |
| size | about 39,000 cells a partition | 83,728 synthesized (the specification's Size section gives the cause) | synthesis |

## Closed and open

Closed: the specification with its review tables, the reference model and its vectors, the
whole RTL at full size (frozen), the testbench (nine runs, passing from zero, from random
starts and from all ones), constraints for the three modes, synthesis, floorplan with a
routing corridor through the partition's SRAM columns, power grid, scan insertion with
every chain shifting on the final netlists of both levels, BIST through the TAP on the final
netlists, clock trees at both levels (the partition's in SLVT, the top's trunk at M6's default
width in 15 stages, with taps, runs/clock-2.rst), the post-route ECO stages of both levels,
routing and GDS at both levels with no router violation, the partition's sign-off on these
layouts (every check passed; the record check after `--record`, runs/signoff-partition-2.rst),
the top's slack and clocks in the sign-off command's own reading on these layouts (the
'tool:' slack row of release 1.0 is closed), equivalence of both routed netlists with their
RTL, the project's own checks (SLVT share, gated flops, unknown outputs after reset, scan
shift, BIST, flat timing, idle and partial-load power, SRAM enables, proofs of unreachable
mutants, the engine's unit bench with its clock-gate check, the TAP, dematcher and top smoke
unit benches, layout integrity, equivalence, the flow's results and the SRAM deck markers,
each seen to fail on a bad input), the integration notes, release 1.0 at commit a5448c3
(runs/release-1.rst), and CI, which failed on a clean clone of the first form of these scripts (ci-8) and passed
on commit a0a5127 with exit status 0 in 37 minutes, 34 own checks and bad inputs passed
(runs/ci-8.rst).

Open:

- the top's whole sign-off run on these layouts was not repeated: slack, clocks, IR, power and
  electrical pass in `--only` runs (runs/clock-2.rst), while the deck, LVS, routing, gate-level
  simulation, mutants and the rest were not run; release 1.0's run passed all of them but the
  deck rows below on the earlier layouts;
- the top's M4.W.3 and M4.S.2 deck markers, every one inside a kit SRAM layout by `make
  check-drc-sram` ('tool:' rows in `signoff/pending`, from release 1.0's run);
- a 5 ps margin on both checks at tx_in_valid, whose window is 6.7 ps short of it in
  sign-off's reading (it passes both checks, by +3.75 and +1.94 ps);
- the flow reads hold at the north outputs far worse than sign-off does (rx_out_data[222]:
  -6.18 ps against +48.09 ps on sign-off's own files), since its timer takes an output's
  reference register at its late arrival, so its ECO slows output buffers that need no
  delay (runs/clock-2.rst).

Design review cases 3.6 and 4.7 (coupling onto the clock trunk) and 3.9 (single vias at the
trunk's repeater stubs, with no current limits in the kit) stay open risks that no run checks.

Of six surviving mutants, five are proved unreachable (`tests/units/mutants/run.sh`,
runs/function-checks.rst). The sixth, an engine clock gate held open, changes only that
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
manifest) to `build/views/`. After the top's run it also checks that every deck marker of
M4.W.3 and M4.S.2 lies inside one of the kit's SRAM outlines (`make check-drc-sram`),
because the deck checks the SRAMs at the top, while the partition's own run takes them
as black boxes.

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
