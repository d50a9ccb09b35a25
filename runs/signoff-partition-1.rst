First whole sign-off of the partition
=====================================

The first whole run of the sign-off command on the partition read the layout that the
flow finished at 03:38 from commit c3fe4b7's RTL (85,016 synthesized cells, 98,361
placed cells, 77.2% utilization), at six cores. It took 40 minutes and 28 GB at its
peak. The flow rewrote the layout at 04:18 while the run was in progress, so checks
that ran after that time (drc, power, ir, clocks and the timing audits) read the later
layout, which differs only by the router's last repair. The verdict was SIGNOFF FAIL,
with 24 checks passed and four failed.

::

    FAIL  slack        50 of 54 items passed, 753 s
          fail setup/func/SS: -0.29956 ns (at least 0), g_engine[4].u_engine.u_dematcher.out_index[38]
               to rx_block_data[38]; 257 of 46472 endpoints miss, by 13.6 ns in all
          fail setup/func/TT: -0.062444 ns (at least 0), u_bist.bist_active to
               g_engine[0].u_engine.u_root_sram.u_macro/wd_in[51]; 7 of 46472 endpoints miss
    FAIL  electrical   1 of 19 items passed, 746 s
          fail slew/func/SS: 77 pins over; worst rebuffer17766/A 0.6682 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst load_slew17653/Y 33.4 fF (at most 23.04)
    FAIL  gatesim      0 of 18 items passed, 2102 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
               %Error: rx_collector.sv:101: Assertion failed
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for shaping_partition
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

=====================  ===============  =======================================
figure                 value            against
=====================  ===============  =======================================
setup slack, func SS   -299.6 ps        0
hold slack, worst      +2.3 ps (FF)     0
clock skew             34.9 ps          120 ps through the hierarchy
IR drop                0.26% (1.8 mV)   0.6% for the partition
power                  63.8 mW          28.8 mW of it SRAM, from macro_mw
router violations      0                0
=====================  ===============  =======================================

Diagnosis
---------

The worst setup paths run from the dematchers of the engines at the east end to the
partition's RX output registers. The launching clock passes the engine gate and a
deeper subtree (360 ps at the register, against 311 ps at the capture), and the data
crosses about 150 um through weak buffers: the repair used HB1xp67 cells to fix slew
on long wires, and one of them drives 33 fF with a 550 ps slew. The flow's own report
after routing read about +7 ps. We have not yet found why the two differ by 300 ps on
these paths. The same weak buffers give most of the slew and capacitance
misses.

The gate-level failure comes from an assertion in the top's RX collector, which runs as
RTL around the partition's netlist. From a random start it fires at the first clock
edge, before the reset has reached the quarter registers that enable it.

``record`` needs a row in runs/signoff.csv, which a run with ``--record`` writes.

Fixes for the next run
----------------------

* Bar the hold-buffer cells from slew and timing repair, and let hold repair alone use
  them.
* Move the partition's RX output registers toward the engines' output side, or add a
  stage between the engines' outputs and the merge, and give the engine clock gates'
  subtrees the same depth as the free branches.
* Guard the top's collector assertions so that they are judged only after the reset has
  acted.
* Connect the test enable of every inferred clock gate to ``test_mode`` in the flow, so
  that the scan chains shift (the scan shift check fails on this layout).
