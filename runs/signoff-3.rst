Third whole sign-off of the partition
=====================================

The whole sign-off command ran on the partition's layout of flow-4 (scripts of commit
5b70e1b, with the post-route ECO), at eight cores and with ``--record``, from 22:31 to 00:36 (2 h 05 min, 12.2 GB). The
verdict was SIGNOFF FAIL with 23 checks passed. This is the GDS that the top's layout of
flow-4 holds.

::

    OPEN  electrical   10 of 19 items passed, 1437 s
          fail slew/func/SS: 21 pins over; worst rebuffer13187/A 0.5171 ns (at most 0.32),
               load_slew17917/A 0.5061 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed, 1453 s
          fail setup/func/SS: -0.014378 ns (at least 0), u_bist.bist_active$_DFFE_PP_/QN to
               g_engine[4].u_engine.u_exact_sram.u_gate.u_icg/ENA; 8 of 46472 endpoints miss,
               by 0.02777 ns in all
    PASS  drc          3 of 3 items passed, 2843 s
    FAIL  clocks       13 of 15 items passed, 2971 s
          fail port_skew/func/SS/core_clk: 0.039828 ns (at most 0.03545), tx_amp_data[30]$_DFFE_PP_/CLK
               at 0.3387, mean 0.3785; 59 of 454 port registers over
    PASS  mutants      2 of 2 items passed, 3245 s
    PASS  power        3 of 3 items passed, 6074 s
    PASS  ir           2 of 2 items passed, 6383 s
    FAIL  gatesim      17 of 18 items passed, 7458 s
          fail final/test=bist: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

=====================  ======================  ======================
item                   signoff-2 (flow-2)      this run (flow-4)
=====================  ======================  ======================
setup, func/SS         -6.0 ps, 6 ends         -14.4 ps, 8 ends
hold, FF               +9.5 ps                 +8.0 ps
pins over slew, SS     1 (340 ps)              21 (517 ps)
port-register skew     passes                  39.8 ps (35.45 allowed)
=====================  ======================  ======================

Flow-2 predates the test-enable move of commit 54ea8a9, whose layout read -20.4 ps in
the flow and had no whole run. On that layout the post-route ECO took the flow's TNS from
-1,295 to -115 ps. Every path that still misses runs from ``u_bist.bist_active`` into an
SRAM clock gate's enable, and every slew pin is on a net that the detailed router takes
round a pair of SRAM columns, 200 to 320 um of wire for about 40 um of span. M4 is
blocked over the SRAMs and the partition routes no higher than M5, so every east-west
crossing goes through the strips above and below the columns. A buffer halfway along
each such net was tried, and the router detoured the new nets as far again. A registered
copy of ``bist_active`` in each engine, or a crossing corridor in the floorplan, would
remove the detours. Neither was tried, since the first is an RTL change after the freeze
and the second moves every SRAM.

The port-register skew is new in this run and its cause was not analysed. Power and ir
pass, and so do lock, placement, size, structure, design, grid, crossings, lvs, equiv,
bench, macros, parasitics, corners, coverage, rtl, routing, drc, exceptions, constrained,
sdc and mutants, with the same three survivors as in runs/signoff-2.rst, all proved
unreachable (runs/function-checks.rst). The deck's pass covers the partition's GDS with
its SRAMs taken as the kit's black boxes.

The gate-level BIST test on the routed netlist gave no verdict within the command's 20
minutes from any of its four starts, and its logs are empty. The same test passed on the
synthesized netlist in this run (44,666 cycles), and on flow-2's routed netlist in
runs/signoff-2.rst. This run shared the machine with a clean-clone CI run at eight cores
and two other sign-off runs, so the time-out is most likely the load, but a time-out is
no pass, and the test was not run again on a quiet machine.
