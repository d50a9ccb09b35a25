# Kpalime-DM

Kpalime-DM is the shell-mapping matcher and dematcher of a 400G coherent DSP, in ASAP7 at
1.41 GHz (709 ps). On the transmit side it turns each 48-bit index into 32 amplitude
levels whose shell energy stays within 22, and on the receive side it turns 32 decided
amplitudes back into the index, at 180 G amplitudes/s each way. It is eight copies of one
hardened partition (`shaping_partition`, five shaping engines with three SRAMs each, 120
SRAMs in all) under a top level (`kpalime_dm`).

![The top level after routing: eight partitions in one row between the north and south strips](runs/kpalime_dm_final.png)

The partition alone is in `runs/shaping_partition_final.png`.

**Release 1.0 is commit a5448c3.** It was built from a clean checkout by one script
(runs/release-1.rst): both levels to GDS, `make views`, and `make signoff` with
`signoff run --release` at each level, then the SRAM marker check and the own checks. The
figures below come from that run unless a row says otherwise; the clean-clone CI run of the
same commit repeated the flow's and the own checks' figures (runs/ci-4.rst). Commits since
the release change the unit benches, the own-check lists, an analysis script, records and
documents, and no RTL, constraint or layout script; the clean-clone CI runs of later commits
repeated the same figures (runs/ci-5.rst).

**The partition is signed off; the top is not.** The partition's release run ended in
SIGNOFF PASS, 29 checks passed. The top's release run passed 28 checks, among them power
(610 mW with the partitions), IR (1.36%), gate-level simulation, mutants, clocks, levels
(which found the partition's passing run) and record, and ended in SIGNOFF FAIL on the two
items that `signoff/pending` lists as 'tool:' rows, since a release allows nothing open. The
command's extraction takes each metal's resistance per length from the kit's RC rules,
which hold one width a layer, so it reads the clock trunk's 0.16 um runs as default-width
wire, and in that reading the top misses setup by 42.3 ps and hold by 26.8 ps. The flow's
own extraction of the same layout gives setup +1.19 ps and hold +8.47 ps, and flat timing
through both levels passes; those stand in. No trunk at the default width can meet the
north inputs either: the fastest, timed at the command's own reading of M6, is 140 to 200 ps
slower than the drawn runs (runs/slack-retry-1.rst). The deck's only markers at the top (M4.W.3 and
M4.S.2) lie inside the kit's SRAM layouts, which `make check-drc-sram` shows for every one.

The partition is flow-5's layout (scripts of commit aee506b, runs/flow-5.rst), and the top is
flow-7's: flow-6's layout with the clock trunk drawn as 0.16 um M6 runs (runs/clock-1.rst)
and a post-route ECO that swaps thresholds on the port paths that miss once the constraints
are read on the extracted wires, as sign-off reads them (runs/eco-top-1.rst). The release
rebuilt both with the same figures; the partition's database came out byte for byte the
same. The hand-off views (`make views`, described in the Hand-off views document) and the
Kpalime-DM integration notes are in place.

**RTL freeze** is declared at commit 7311b27, the last RTL change. Every run since used
that RTL. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| throughput, TX and RX | 127.66 amplitudes a cycle | 127.87 and 127.87 | testbench `test=workload`, goals of both release runs (runs/release-1.rst) |
| partial-load pacing | 40% of line rate | 51.2 amplitudes a cycle (40.0%) | testbench `test=partial` |
| setup at SS, 5% OCV | 0 ps or more | partition +3.37 ps at every endpoint (sign-off), +0.22 ps (flow); top +1.19 ps in the flow's extraction with the constraints read after it (flow-7), -42.3 ps at 684 north inputs in sign-off, which reads the trunk's wide runs at the default width (a tool row); flat timing through both levels met | runs/release-1.rst; runs/eco-top-1.rst; runs/ci-4.rst |
| hold at SS and FF | 0 ps or more | partition +7.69 ps (sign-off), +8.08 ps (flow); top +8.47 ps (flow-7, flow's extraction), -26.8 ps at FF at 214 endpoints in sign-off's narrow reading; flat met | same |
| port budgets | north 320 ps, south 280 ps | in the constraints; the sdc check passes at both levels; port registers within 25.7 ps (top) and 27.8 ps (partition) of their mean against 35.45 ps | signoff `sdc` and `clocks`, runs/release-1.rst |
| clock skew through the hierarchy | 120 ps at most | 63.3 ps at SS and 55.6 ps at FF across 172,958 registers; flat setup and hold met at SS and FF, with the port budgets counted from the top's own reference register | `make check-flat` in the clean-clone CI runs of the release commit and of 87408c7 (runs/ci-4.rst, runs/ci-5.rst) |
| SLVT share | 28% at most | 15.88% of 809,916 instances of the routed layouts | `make check-slvt`, runs/ci-4.rst |
| flops behind clock gates | 95% at least | 99.2% of 173,055 flops of the synthesized netlists, gates at all three levels | `make check-gating`, runs/ci-4.rst |
| idle power | 15% of full load at most | 5.4% (26.42 of 489.75 mW, standard cells at SS), runs starting from unknown flops and the testbench's reset; sign-off's workload power of the whole block 610 mW (TT, partitions from their own run) | `make check-power`, runs/ci-4.rst; runs/release-1.rst; runs/power-1.rst and runs/unknowns-1.rst for the method |
| partial-load power | 50% of full load at most | 43.9% (214.93 mW) | `make check-power`, runs/ci-4.rst |
| SRAMs enabled in idle and partial load | none, and only the enabled engines' | idle 0 of 120; partial 48 of 120, all on engines 0 and 1 | `make check-sram-enable`, runs/ci-4.rst |
| static IR drop at 1.25 times full load | 3% per rail (partition 0.6%, top 1.8%) | partition 0.31% on VDD and 0.30% on VSS; top 1.20% on VDD and 1.36% on VSS from the bump sites (both sign-off) | runs/release-1.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20 in control; top the same; of the 6 survivors 5 proved unreachable and the sixth (an engine gate held open) caught by `make check-engine` | runs/release-1.rst, runs/function-checks.rst, runs/engine-gate-1.rst |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.5% and 97.9% | signoff `coverage`, runs/release-1.rst |
| size | about 39,000 cells a partition | 83,728 synthesized (the specification's Size section gives the cause) | synthesis |

## Closed and open

Closed: the specification with its review table, the reference model and its vectors, the
whole RTL at full size (frozen), the testbench (nine runs, passing from zero, from random
starts and from all ones), constraints for the three modes, synthesis, floorplan with a
routing corridor through the partition's SRAM columns, power grid, scan insertion with
every chain shifting on the final netlists of both levels (12 of 12 and 104 of 104), BIST
through the TAP on the final netlists (with a stuck SRAM cell reported at partition 5 as its
bad case), clock trees at both levels with the top's trunk (drawn as 0.16 um M6 runs, eight
stages, runs/clock-1.rst) and taps, the post-route ECO stages of both levels, routing and
GDS at both levels with no router violation, the partition's release run (SIGNOFF PASS,
runs/release-1.rst), the top's release run with every check passed but the two 'tool:'
items below (the same record), the top's power and IR on its final layout,
equivalence of both routed netlists with their RTL, the project's own checks on the final
layouts (SLVT share, gated flops, unknown outputs after reset, scan shift, BIST, flat
timing, idle and partial-load power, SRAM enables, proofs of unreachable mutants, the
engine's unit bench with its clock-gate check, the TAP, dematcher and top smoke unit
benches (runs/unit-benches-1.rst), layout integrity, equivalence, the flow's results and
the SRAM deck markers, each seen to fail on a bad input), the hand-off views of both
levels (`make views`, runs/views-1.rst, written again by the release run), the integration notes, release 1.0 at commit a5448c3 from a clean
checkout (runs/release-1.rst), and CI, which passed on a clean clone of that commit with exit
status 0 in 46 minutes beside the top's release run (runs/ci-4.rst), and again on commits
87408c7, fd23bbe and 44e868e in 39, 30 and 29 minutes (runs/ci-5.rst).

Open, each listed with its figure in `signoff/pending`:

- the top's slack, where the sign-off command's extraction reads the trunk's 0.16 um runs
  as default-width wire (a 'tool:' row, tried again with the same figures in
  runs/slack-retry-1.rst, which also sets out the three trunk designs; the flow's own timing
  and flat timing stand in and pass);
- the top's M4.W.3 and M4.S.2 deck markers, every one inside a kit SRAM layout by `make
  check-drc-sram` ('tool:' rows).

The top's release run ends in SIGNOFF FAIL on exactly these items, so release 1.0 signs off
the partition and not the top. Design review cases 3.6 (coupling onto the clock trunk) and
3.9 (single vias at the trunk's repeater stubs, with no current limits in the kit) stay open
risks that no run checks.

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
