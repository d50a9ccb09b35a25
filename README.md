# Kpalime-DM

Kpalime-DM is the shell-mapping matcher and dematcher of a 400G coherent DSP, in ASAP7 at
1.41 GHz (709 ps). On the transmit side it turns each 48-bit index into 32 amplitude
levels whose shell energy stays within 22, and on the receive side it turns 32 decided
amplitudes back into the index, at 180 G amplitudes/s each way. It is eight copies of one
hardened partition (`shaping_partition`, five shaping engines with three SRAMs each, 120
SRAMs in all) under a top level (`kpalime_dm`).

![The top level after routing: eight partitions in one row between the north and south strips](runs/kpalime_dm_final.png)

The partition alone is in `runs/shaping_partition_final.png`.

**The partition is signed off; the top is not.** Both levels reach GDS. The partition is
flow-5's (scripts of commit aee506b, runs/flow-5.rst) and the top is flow-6's (scripts of
commit f5ae8b2, runs/clock-1.rst); each row below names its run. The partition's whole run
on flow-5's GDS ended in SIGNOFF PASS, 28 checks passed (runs/signoff-5.rst). The top's
clock trunk is now drawn as 0.16 um M6 runs with eight repeater stages, and its hold
repair takes SLVT buffers, because the north inputs had no window for setup at SS and hold
at FF at about 970 ps of clock latency (the specification's Ports section derives the
bound). In the flow's extraction the latency at the top's port registers fell to 788 ps
and the top's setup from -50.67 to -0.23 ps with hold at +10.47 ps. The sign-off command,
however, reads the drawn runs at M6's default width (2,992 ohm for a run the flow extracts
at 822 ohm, while the GDS holds it 0.16 um wide), and in that reading the top misses setup
by 42.3 ps and hold by 26.8 ps (runs/signoff-top-4.rst); electrical, clocks, crossings and
routing pass. That is listed as a 'tool:' row, with the flow's timing standing in. The
top's deck on flow-6 left only M4.W.3 and M4.S.2 markers, every one inside a kit SRAM
outline by `make check-drc-sram` (runs/signoff-top-5.rst; M6.W.2 is gone). Its power, IR,
gate-level and levels checks were not run on flow-6; its only whole run
(runs/signoff-top-1.rst) is on flow-3's layout.

**RTL freeze** is declared at commit 7311b27, the last RTL change. Every run since used
that RTL. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| throughput, TX and RX | 127.66 amplitudes a cycle | 127.87 and 127.87 | testbench `test=workload` in the partition's sign-off run |
| partial-load pacing | 40% of line rate | 51.2 amplitudes a cycle (40.0%) | testbench `test=partial` |
| setup at SS, 5% OCV | 0 ps or more | partition met at every endpoint (sign-off), +0.22 ps (flow); top -0.23 ps at one south input (flow-6, flow's extraction), -42.3 ps at 685 north inputs in sign-off, which reads the trunk's wide runs at the default width (listed as a tool row); flow-5's top -48.5 ps (sign-off) | runs/signoff-5.rst; runs/clock-1.rst; runs/signoff-top-4.rst; runs/signoff-top-3.rst |
| hold at SS and FF | 0 ps or more | partition met at every corner (sign-off), +8.08 ps (flow); top +10.47 ps (flow-6, flow), -26.8 ps at FF at 214 endpoints in sign-off's narrow reading | same |
| port budgets | north 320 ps, south 280 ps | in the constraints; the sdc check passes at the partition and the early run at both levels | signoff `sdc`, `--early` |
| clock skew through the hierarchy | 120 ps at most | 63.3 ps at SS and 55.6 ps at FF across 172,958 registers on flow-6 (partition of flow-5); flat setup -12.3 ps at 347 endpoints and hold -7.5 ps at SS at one, all from the top's rx_out_data pin registers to their ports; the north inputs meet | `make check-flat` in the clean-clone CI run at commit 4b56d35 (runs/ci-2.rst) |
| SLVT share | 28% at most | 15.87% of 809,916 instances of the routed layouts (flow-6's top, flow-5's partition) | `make check-slvt`, same CI run |
| flops behind clock gates | 95% at least | 99.2% of 173,055 flops of the synthesized netlists, gates at all three levels | `make check-gating` |
| idle power | 15% of full load at most | 5.4% (26.42 of 489.72 mW, standard cells at SS), runs starting from unknown flops and the testbench's reset | `make check-power`, same CI run; runs/power-1.rst and runs/unknowns-1.rst for the method |
| partial-load power | 50% of full load at most | 43.9% (214.92 mW) | same |
| SRAMs enabled in idle and partial load | none, and only the enabled engines' | idle 0 of 120; partial 48 of 120, all on engines 0 and 1 | `make check-sram-enable`, clean-clone CI run (runs/ci-2.rst) |
| static IR drop at 1.25 times full load | 3% per rail (partition 0.6%, top 1.8%) | partition 0.31% on VDD and 0.30% on VSS on flow-5 (sign-off, 70.79 mW); top 0.95% on VDD and 1.14% on VSS from the bump sites at 599.7 mW on flow-4's layout, not run on flow-5 or flow-6 | runs/signoff-5.rst, runs/flow-4.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20 in control; top passes with 3 survivors; 5 of the 6 survivors proved unreachable | runs/signoff-3.rst, runs/signoff-top-1.rst, runs/function-checks.rst |
| coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.5% and 97.9% | runs/function-checks.rst |
| size | about 39,000 cells a partition | 83,728 synthesized (the specification's Size section gives the cause) | synthesis |

## Closed and open

Closed: the specification with its review table, the reference model and its vectors, the
whole RTL at full size (frozen), the testbench (nine runs, passing from zero, from random
starts and from all ones), constraints for the three modes, synthesis, floorplan with a
routing corridor through the partition's SRAM columns, power grid, scan insertion with
every chain shifting on the final netlists of both levels (12 of 12 and 104 of 104), BIST
through the TAP on the final netlists, clock trees at both levels with the top's trunk
(drawn as 0.16 um M6 runs, eight stages, runs/clock-1.rst) and taps, the partition's
post-route ECO with its port-register balancing, routing and GDS at both levels with no
router violation, the partition's timing views, equivalence of both routed netlists with
their RTL, the partition's whole sign-off run on flow-5's GDS (SIGNOFF PASS,
runs/signoff-5.rst), the project's own checks on flow-6's top and flow-5's partition (SLVT
share, gated flops, unknown outputs after reset, scan shift, BIST, flat timing, idle and
partial-load power, SRAM enables, proofs of unreachable mutants, layout integrity,
equivalence and the flow's results, each seen to fail on a bad input), and CI, whose parts
now run side by side (a clean-clone run at commit 4b56d35 with an empty HOME ended with
every part passed in 36 minutes, against 79 before).

Open, each listed with its figure in `signoff/pending`: the top's slack, where the
sign-off command reads the trunk's drawn 0.16 um runs at the default width (a 'tool:' row;
the flow's own timing stands in and still misses by 0.23 ps at one south input), the top's
M4 deck markers inside the SRAM outlines ('tool:' rows), the top's levels check, which
needs a whole run of the top, and flat timing through both levels, which meets the north
inputs and every path between the levels but misses by 12.3 ps (setup) and 7.5 ps (hold)
at the top's rx_out_data outputs. The top's power and IR were last run on flow-4's layout.
Of six surviving mutants, five are proved unreachable (`tests/units/mutants/run.sh`,
runs/function-checks.rst). The sixth, an engine clock gate held open, changes only that
engine's SRAM slot parity, which no port shows, so it has no test (the same record). The
power runs now start the netlists from unknown flops and SRAM words and take the
testbench's reset. From that start the gates lose the root search's SRAM address between
blocks, which the RTL keeps, so the runs hold one bit of each engine's search word until
its first load (runs/unknowns-1.rst); the idle and partial-load figures above come from
that start.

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
checks. It runs outside CI. After the top's run it also checks that every deck marker of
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
