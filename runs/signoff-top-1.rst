First whole sign-off of the top
===============================

The whole sign-off command ran on the top's layout from commit 5ccce71's scripts (the
test-enable move of commit 54ea8a9 in, the stock clock tree), with the partition's flow-3
views and GDS, at six cores and with ``--record``, from 18:26 to 21:19. It took 2 h 53 min
and 23.6 GB, of which DRC alone took about two hours on 696 of the die's 3,477 windows. The
verdict was SIGNOFF FAIL with 22 checks passed. The run wrote the top's 24 figures to
``runs/signoff.csv``.

::

    FAIL  crossings    9 of 11 items passed, 152 s
          fail unlisted/func: 96 crossings with no [[crossing]] entry: scan_in[95] (asynchronous)
               to g_partition[7].u_partition.scan_in[11] (core_clk)
    OPEN  slack        49 of 63 items passed, 1238 s
          fail setup/func/SS: -0.068723 ns, tx_in_data[158] to u_pins.beat_data[158]$_DFF_P_/D;
               714 of 15567 endpoints miss
          fail hold/func/FF: -0.041309 ns, tx_in_valid to u_pins.slot_taken[1]$_SDFF_PP0_/D;
               457 of 15542 endpoints miss
          fail min_period/func/SS: -0.020441 ns, g_partition[0].u_partition/core_clk; 8 of 8
          fail setup/shift/SS: -0.24037 ns, scan_in[95] to g_partition[7].u_partition/scan_in[11]
    ERROR power        0 of 1 items passed, 1355 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  routing      4 of 5 items passed, 3225 s
          fail rules/Short/M5: 5 in routing/violations.txt: _07172_ and inst:g_partition[5].u_partition
               at 1155.516 159.738 um, ...
    FAIL  drc          3 of 6 items passed, 10378 s
          fail rule/M4.S.2: 150 of 'Min. horizontal spacing between M4 : 40nm' at (38.41, 75.71) ...
          fail rule/M4.W.3: 7112 of 'M4 vertical width may not be an even integer multiple of its
               minimum width' at (38.52, 74.93) ...
          fail rule/M6.W.2: 1276 of 'Max. vertical width of M6 : 640nm' at (700.43, 154.78) ...
    FAIL  levels       0 of 1 items passed, 0 s
          fail shaping_partition: no run of its own has judged this GDS

Passed: lock, size, structure, design, equiv, placement, rtl, bench, grid, parasitics,
macros, electrical, corners, gatesim, coverage, mutants (3 survivors), lvs, exceptions,
clocks, constrained, sdc and goals. The clocks check passing means the port registers'
skew stays within the tool's bound on this layout, but the hold misses on the input ports
show that their arrivals are still spread about the mean that the budgets count from.

Causes and fixes
----------------

==============  ===================================================  ==================================
item            cause                                                fix
==============  ===================================================  ==================================
crossings       the top's scan inputs run straight into the          a ``[[crossing]]`` entry for func
                partitions' chain inputs, which the partition's      and bist, with its reason (commit
                view times against core_clk, while func and bist     df480af)
                hold scan_en at 0 and cut the scan inputs
power, ir       the top's configuration gave SRAM power figures,     the SRAM figures are removed, so
                but the SRAMs are macros of the partitions only      each partition draws its own run's
                                                                     power (commit df480af)
setup, shift    the flow cut setup on the chain ends, and hold       a 3 ns bound on the core chain ends
                repair strung about fifty small buffers along the    in the flow (commit fe0c103)
                die on scan_in[95]; 5.27 ns of arrival against 5
min_period      the partition view's own minimum period, 729.4 ps,   the partition's post-route ECO
                which is the partition's -20.4 ps
setup, hold     port registers on subtrees of different depth        open (clock trunk, R9)
shorts          the top's M5 line ends run 11 nm past a partition    partition pins eight M5 widths
                pin's inner end into the partition's blocked M5      deep instead of four
drc M6.W.2      every marker lies on a landing row: the via stack's  the M6 pad is split into bars of
                M6 pad is as tall as the 1.5 um M8 strap             0.6 um, 0.3 um apart
drc M4.*        the partition grid's M4-M5 landings on the SRAMs'    none in this run; see below
                supply pins, inside the 120 SRAM outlines
levels          the partition's GDS was rebuilt after its last       a whole run of the partition on
                whole run                                            the GDS that the top uses
==============  ===================================================  ==================================

The M4 markers are the project's own drawing. The kit has no layout of either SRAM, so the
SRAM cells are empty in the partition's GDS and every M4 shape inside an outline comes from
the partition's flow. The grid lands its M5 straps on the SRAMs' M4 supply pins with vias
drawn to the strap-pin intersection, 0.216 x 0.096 um, and 0.096 um is four times M4's
minimum width, which M4.W.3 forbids. Where a strap straddles the west edge of an SRAM
column, the grid also landed a 0.112 um piece on the pin's end, 0.048 um inside the SRAM and
0.024 um from the router's wire on the signal pin beside it, which M4.S.2 marks. The
partition's own run passes because the sign-off command draws a macro without layout as its
LEF pins and drops the markers on those pins, but it does so only for the level's own
macros. The partition grid now draws each landing 0.072 um tall and leaves out the partial
ones. The deck was not run again on the rebuilt top, because one top run of DRC takes about
two hours.
