Design review
=============

The plan was reviewed before design work by reading it against the requirements, working
concrete cases through it. A second reading added cases 2.1 to 2.5. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that
covers it. Run names are the testbench's plusargs (``test=...``) unless a flow run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Root cumulative counts above 2^48 wrap in 48 bits, so index 2^48 - 1 searches to
       x = 22 and 46% of indices shape wrongly. An RX block with first-half energy 15
       rebuilds to a legal-looking index.
     - serious
     - The root table stops at x = 14 (exact in 48 bits) with word 15 at 2^48, the search
       has four steps, the quotient is 25 bits, the dematcher rebuilds in 49 bits and
       flags x >= 15 and an index of 2^48 or more.
     - model test (every root interval's ends, 2^48 - 1), ``test=workload`` edge vectors,
       ``test=rx_errors``
     - passes
   * - R2
     - Matcher and dematcher reads meet on the root SRAM when parity is counted from each
       block's start, and in 45% of slots at line rate with a global parity alone.
     - serious
     - Matcher reads only in even cycles and dematcher only in odd ones. A block on the
       wrong parity waits one cycle, one that did not wait is held one cycle at the output.
     - engine assertion (no SRAM with two requests in a cycle) in every bench run,
       ``test=workload``
     - passes
   * - R3
     - RX has no ready, so under full RX load the engines never empty and a table write
       or mask change never drains.
     - serious
     - During a table write RX blocks are not dealt and return in place as zero with
       ``rx_out_error``. A mask change needs no drain, and an engine gate closes only when
       the engine is both disabled and empty.
     - ``test=table_write``, ``test=partial``
     - passes
   * - R4
     - After a reset the tables are invalid. If ready follows the engines no
       configuration beat enters, and if ready is high a held payload beat blocks the
       configuration behind it.
     - serious
     - While the tables are invalid, ready stays high, configuration beats are parsed and
       payload beats are discarded and counted.
     - ``test=core_reset``
     - passes
   * - R5
     - A TAP reset in mid-BIST releases traffic onto partly overwritten tables with no
       error flag, and BIST started without waiting for blocks in flight.
     - serious
     - BIST holds traffic and starts when every engine is empty, a TAP reset aborts the
       partitions' controllers through the crossing, and any BIST that starts leaves the
       tables invalid until reloaded.
     - ``test=tap_reset``
     - passes
   * - R6
     - The table broadcast misses gated partitions and disabled engines, so the first
       load is lost and a widened mask shapes from zero tables.
     - serious
     - A table write opens every partition, engine and SRAM for its cycles whatever the
       mask.
     - ``test=mask_widen``
     - passes
   * - R7
     - At partial load with RX at line rate, dropped blocks leave no trace in rx_out.
     - moderate
     - A dropped block comes out in its place as zero with ``rx_out_error``, and a sticky
       overflow bit is set.
     - ``test=rx_errors``
     - passes
   * - R8
     - 1,408 bus bits running the length of the die would take 90% of M6 over a 100 um
       row, and 1 mm of unrepeated M6 takes about 910 ps.
     - serious
     - Block k of beat b goes to partition 2k + (b mod 2) and pins are in block order, so
       each block slot feeds only the two partitions beneath it, registered and repeated
       in the strips.
     - the top's placement and global route (M6 track use under the bus strips)
     - M6 carries signal wire on 30.1% of the north strip's track length and 16.6% of the
       south strip's (routed top, runs/flow-2.rst); on flow-5 the top's only setup misses
       in sign-off are at the north input ports (-48.5 ps), where the clock's derates, not
       the buses, take the window (runs/signoff-top-3.rst)
   * - R9
     - Against the ideal clock, a north output keeps 368 ps for about 650 ps of insertion.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, and those
       registers hang on leaves of equal depth so that they stay within 30 ps of their
       mean.
     - signoff's clocks and slack checks at the top
     - on flow-5 the 1,428 port registers stay within 25.6 ps of their mean at SS and
       14.6 ps at FF (clocks passes) and hold is met, but the north input ports miss setup
       by 48.5 ps: the budget counts from the mean, yet the 5% derates on about 960 ps of
       clock take about 130 ps at SS from the reference and pin registers together
       (runs/signoff-top-3.rst)
   * - R10
     - The root search step has about 480 ps of logic and wire, not 580.
     - moderate
     - The budget is restated, the BIST mux is counted, the address mux has two inputs
       and the launch register's Vt is chosen against the SLVT limit.
     - the partition's placed timing at SS
     - partition placement met; sign-off misses elsewhere (-300 ps)
   * - R11
     - The IR analysis would carry three times the specified SRAM power, since the kit's
       SRAM Liberty charges every clock edge.
     - moderate
     - A run-time copy of each SRAM Liberty without power groups, power.macro_mw at the
       specified figures, and SRAM clocks gated per access.
     - the partition's signoff power and ir checks
     - passes in the partition's third whole run (runs/signoff-3.rst); at the top each
       partition counts with its run's 70.08 mW and ir passes (runs/flow-4.rst)
   * - R12
     - With three bump rows a checkerboard puts both nets under each M9 strap.
     - moderate
     - Whole bump columns alternate VDD and VSS.
     - the top's ir check with the bump sites as sources
     - the top's ir check from the 270 bump points: 0.95% on VDD and 1.14% on VSS, within
       1.8% (runs/flow-4.rst)
   * - R13
     - The engine-count rule could pick six engines, which gives 144 SRAMs.
     - moderate
     - The count stays at 5, and the first synthesis's cell count corrects the planned
       size.
     - the first synthesis's cell count in the specification
     - recorded (88,309 cells)
   * - R14
     - Level 2 cannot start one slot behind the root, because the root quotient takes
       more than one slot.
     - minor
     - The specification gives the real stage depth.
     - engine assertion (constant latency), the bench's latency check
     - passes (87 and 29 cycles)
   * - 2.1
     - Payload sent right after the last table write is accepted while the tables are
       still invalid, and discarded.
     - serious
     - After the "tables complete" command is taken, ready stays low until every engine
       holds valid tables. Only payload taken before it is discarded.
     - ``test=core_reset``
     - passes
   * - 2.2
     - An engine mask of zero makes ready low for good, so the packet that would undo it
       can never be taken.
     - serious
     - The mask resets to all engines, and a mask that leaves a partition with no engine
       is rejected with a sticky status bit.
     - ``test=mask_widen``
     - passes
   * - 2.3
     - The drop between the top's via stacks and the partition's straps is counted at
       neither level if the partition's supply pins are ideal sources.
     - moderate
     - The via-stack landing points are an interface between the levels. The partition's
       run is fed only at those points, and the top's draws each partition's current there.
     - both levels' ir checks
     - partition passes (0.26%); top not yet run
   * - 2.4
     - A two-flop release synchronizer on trst_n makes the TAP miss the first TCK edges
       after release, so the host reads no IDCODE.
     - serious
     - trst_n resets the TAP state machine directly, on assertion and release.
     - ``test=tap_reset``
     - passes
   * - 2.5
     - A core reset during BIST leaves the TAP and the partitions' controllers in
       disagreement, and the run either restarts over a table reload or never ends.
     - serious
     - A TAP-side flag captures core_rst_n asynchronously. It ends the run as aborted,
       releases the hold, and a new BIST instruction is needed to start again.
     - ``test=bist``
     - passes

Review of the top's clock trunk
-------------------------------

Before the trunk was rebuilt (specification, Ports and Clock skew), the plan's clock, ports
and floorplan sections were read against the requirements alone, without the layouts, and
concrete cases were worked with the kit's Liberty, LEF and extraction rules. Cases 3.1 to
3.12 are what that reading found. Figures named flow-6 are from runs/clock-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 3.1
     - A repeater at a split drives both runs (about 165 fF), so nine stages give about
       850 ps at the port registers, not 800.
     - serious
     - Each branch starts with a repeater of its own at the split: eight stages, none
       driving two runs.
     - runs/clock-1.rst, trials 1 and 3
     - partitions' mean arrival 847.6 ps (trial 1), 789.1 ps (trial 3), flow's SS
   * - 3.2
     - The extraction rules give M6 at 0.032 um only; if the extractor did not scale by
       width, the wide runs would read as narrow ones and the trunk would gain nothing.
     - serious
     - none needed if the extracted stage shows the width
     - runs/signoff-top-4.rst: the SPEF's resistance of one 224.6 um run
     - the flow models the width (822 ohm); the sign-off command does not (2,992 ohm), a
       'tool:' row in signoff/pending
   * - 3.3
     - The Ports bound added the earliest pin register at SS to the latest at FF, and
       counted the 10 ps hold margin twice.
     - moderate
     - The bound is written per path, from the worst north input's own figures at both
       corners, with the margin once.
     - specification, Ports
     - corrected
   * - 3.4
     - If the input delay's reference entered the constraints as a number, only the pin
       register's derate would apply (0.05 L).
     - note
     - none: sign-off names a reference register (-reference_pin), whose clock path is
       derated like any other.
     - the top's effective SDC in runs/signoff-top-3.rst
     - the reference is a register pin
   * - 3.5
     - The hold delay's SS/FF ratio can be chosen: SLVT buffers take about 1.8 times as
       long at SS as at FF with the derates, RVT about 2.15, and the worst north input
       had 2.4.
     - serious
     - The top's hold repair takes SLVT buffers only (hold_cells.tcl).
     - runs/clock-1.rst, trials 4 and B
     - all hold buffers at the north inputs SLVT; alone, at the old latency, setup -50.28
       ps (trial B)
   * - 3.6
     - Nets beside the trunk that switch every cycle couple onto it (about 16 to 23 fF a
       stage), a jitter that static timing does not report.
     - risk
     - not fixed: a shield on the next tracks would take two more M6 tracks a run.
     - none
     - open
   * - 3.7
     - Branches with different neighbours differ by up to about 24 ps at the taps.
     - risk
     - The tap delay chains are set on the extracted wires after routing, per tap.
     - runs/signoff-top-4.rst (clocks), runs/ci-2.rst (flat)
     - clocks pass; spread 63.3 ps at SS
   * - 3.8
     - The tap chains are set at SS; delay cells scale differently from the partition's
       tree, so at FF the top's registers drift from the partitions'.
     - risk
     - not changed
     - the flat check's spread at FF (limit 120 ps), runs/ci-2.rst
     - 55.6 ps
   * - 3.9
     - The router joins each repeater to its run with a default-width stub and single
       vias, which carry about 0.5 to 0.7 mA rms at FF; the kit gives no current limits.
     - risk
     - not fixed: the stubs would have to be drawn with bar vias as well.
     - none (the kit has no limits to check against)
     - open
   * - 3.10
     - Slew on a 230 um stage of wide wire is about 86 ps at SS, 140 at a split.
     - note
     - splits no longer drive two runs (3.1)
     - runs/signoff-top-4.rst
     - electrical and clocks pass
   * - 3.11
     - Four wide runs block neighbouring tracks, and the grid's via stacks must stay out of
       their band.
     - moderate
     - The runs lie below the rows of M5-to-M8 via stacks; a 0.288 um run on the fourth
       track touched them (trial 2) and 0.16 um was kept.
     - runs/clock-1.rst, trial 2
     - 0.16 um clean in the router
   * - 3.12
     - The trunk's wire capacitance doubles (about 0.45 mW more, ungated, all of it in
       idle).
     - note
     - none
     - the idle power check, runs/ci-2.rst
     - idle 5.4% of full load

Review of the shorter clock
---------------------------

Before the clock was shortened for release 1.1 (specification, Ports and Clock skew), the
requirements and the specification's clock, ports, clock skew and floorplan sections were
read together with the proposed latency split and the release figures it rested on, and the
cases were worked with the kit's Liberty in OpenSTA. Cases 4.1 to 4.9 are what that reading
found. W is a north input's window, (setup at SS - 5) + k (hold at FF - 5) in ps, with the
hold delay k times slower at SS than at FF. Trials are those of runs/clock-2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 4.1
     - The proposal took the late-to-early difference as 13% of the latency. With 5%
       derates it is 10% plus the pin register's offset e from the reference:
       146.5 = 0.05 (1,082.3 + 1,042.0) + 40.3 at SS and 101.6 = 0.05 (789.9 + 811.4) +
       21.5 at FF in release 1.0. Latency costs W as 0.1 (L_SS + k L_FF), not 0.32 L_SS.
     - serious
     - The Ports section now derives the window from g = 0.1 L + e on one path, both
       corners from the same path.
     - per-port W table from sign-off's parasitics, trials 1 to 4
     - corrected
   * - 4.2
     - The proposal's own figures closed tx_in_data but not the worst north input:
       -90 + 83 is still -7.
     - moderate
     - The latency target is stated for the worst port.
     - specification, Ports
     - corrected
   * - 4.3
     - The trunk's 540 to 570 ps was the uniform-line model, which gave 595 ps for the
       release trunk that sign-off read as 668; the partition's saving was placed
       against routed.
     - serious
     - Each trial was read by sign-off's own extraction before any figure was used.
     - ``signoff run --only slack`` on each trial
     - trunk end 592 ps late at SS (trial 2), partition insertion 233 ps (slow view)
   * - 4.4
     - At FF the SLVT partition saves only about 0.37 of its SS saving, while the trunk
       saves more. On the release offsets the estimate left W at -45 (tx_in_config) and
       -32 (tx_in_data); the budget needed L_SS + 1.95 L_FF of about 1,790 ps.
     - serious
     - Hold repair at the top takes BUFx5 and larger SLVT buffers (k 1.83 to 1.87), and
       the design was judged on sign-off's reading, not on the estimate.
     - trials 2 to 4, per-port W
     - the estimate was pessimistic: the offsets fell with the SLVT tap trees (W of every
       north input at least 0.2 in trial 3)
   * - 4.5
     - The NAND2 and AND5 on tx_in_valid and tx_in_config cost about 12 ps of W if RVT.
     - moderate
     - none needed: the top's ECO leaves them SLVT.
     - sign-off's setup report, trial 2
     - NAND2xp5 and AND5x1 SLVT on the path
   * - 4.6
     - The outputs were missing from the targets: they closed only after 61 threshold
       swaps at the release latency.
     - serious
     - Outputs are in the sign-off slack runs of every trial.
     - ``signoff run --only slack``, trials 1 to 4
     - no output among sign-off's worst setup or hold paths in trials 2 to 4
   * - 4.7
     - A default-width trunk at twice the spacing picks up 4 to 6 fF a side each stage
       from neighbours, a jitter that static timing does not report.
     - risk
     - The trunk's runs keep three times M6's spacing from other wires.
     - none in sign-off
     - open
   * - 4.8
     - The stage counts were misstated: 15 stages at 130 um (8 + 4 + 2 + 1), odd, so an
       inverter trunk would need a sixteenth stage.
     - note
     - Buffers, 15 stages of 114 um.
     - the flow's log (32 trunk repeaters, 15 to each root gate)
     - as built
   * - 4.9
     - SLVT gates and tree buffers leak far more: about +10.5 mW in idle, to 7.4% of full
       load, partial load to 45.1%, SLVT share to about 20.3%.
     - note
     - none needed
     - ``make check-power``, ``make check-slvt``, runs/clock-2.rst
     - idle 7.7%, partial load 45.3%, SLVT 18.93%
