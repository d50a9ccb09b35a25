Reset-repair-1: short core resets, the status crossing after a stopped tck, and the latency checks
==================================================================================================

Three faults were found by simulating the top level against the interface document. We
mended them in one RTL change (commit 6acc89e) and added a testbench run for each.

What was wrong
--------------

*Short core resets.* The cuts on ``tx_in_ready``, ``tx_out_valid`` and ``rx_out_valid`` were
two-stage synchronizers cleared from the pin, so they reopened two edges after core_rst_n
rose. The reset carried in registers reaches the pin registers and the partitions only
about seven edges after core_rst_n falls. For a low time under about five cycles the cuts
therefore reopened first: ``tx_in_ready`` showed the ready register of before the reset, a
beat offered then was taken and lost when the reset arrived, and blocks taken before the
reset came out. Each cut now runs through six more stages, also cleared from the pin, so it
opens in the cycle in which the carried reset lets go of the pin registers. ``tx_in_ready``
first rises after the ninth edge from the release, as it did for long resets before.

*The status crossing.* Nothing reset the toggle loop between ``snapshot_request`` and
``u_ack_sync`` in the TAP and the request synchronizer and ``snapshot_ack`` in the core. From
some power-up values it carried three toggles, the TAP then copied the snapshot at nearly
every tck edge, and a core reset after a finished BIST run read as aborted. ``snapshot_request``
and ``u_ack_sync`` are now cleared by trst_n, and the core half follows within three core
cycles. The request also holds in Test-Logic-Reset instead of clearing there, because clearing
it there dropped a toggle in flight in the same way with tck running.

*The latency assertions.* ``reset_watch`` counted its history once from the first reset, so
the engine's ``$past`` checks compared across any later reset shorter than the latency. The
history now restarts at every reset. This is simulation only. The partition's synthesized
netlist is byte-identical before and after.

Tests
-----

The three runs below are in ``tb/runs.txt`` and in both sign-off configurations (twelve runs,
the command's maximum). Simulated cycles and wall time are for Verilator.

===================  =======  ======  ===================================================
run                  cycles   time    drives and checks
===================  =======  ======  ===================================================
short_reset          25,369   2.6 s   pulses of 0.28 and 0.35 cycles, then 1 to 4 and 6
                                      cycles, traffic in flight, an engine-mask beat
                                      offered from the release; no output of an earlier
                                      block, ready low for eight edges, the mask carried
                                      out (25.6 amplitudes a cycle)
reset_in_flight      16,002   2.3 s   an RX beat two edges after the fall, four resets of
                                      10 to 35 cycles at random phase in full traffic, with
                                      the engine's assertions compiled in
tap_power_up         30,982   2.3 s   three power-ups with tck stopped while trst_n is low,
                                      BIST to 0x00FF0002, a core reset of 8 to 40 cycles,
                                      then BIST and STATUS must read zero
===================  =======  ======  ===================================================

On the RTL before the change each new run fails::

    BENCH FAIL cycle 2472: tx_in_ready high 2 rising edges after core_rst_n rose, before the reset reached every partition
    BENCH FAIL cycle 2472: tx_out_valid with no payload beat outstanding
    %Error: shaping_engine.sv:291: Assertion failed in kpalime_dm_tb.dut.g_partition[0].u_partition.g_engine[0].u_engine
    BENCH FAIL cycle 28330: BIST register 00000004 after a core reset that followed a finished run, expected 00000000

On the mended RTL all twelve runs pass (``make bench``, 12 passed, 0 failed). With one repair
left out at a time, only that repair's runs fail: the reset cut fails ``short_reset``, the
history fails ``short_reset`` and ``reset_in_flight`` (both have resets shorter than the
latency with blocks in flight), and the TAP fails ``tap_power_up``. The failing runs were
checked with Verilator's start values at all ones and at random with seeds 1 to 5.

The partition's whole sign-off run on the mended RTL (runs/signoff-partition-3.rst) passed
bench, coverage, mutants and the gate-level simulation with all twelve runs.

Weaknesses
----------

* The ready check allows one edge of margin: ready rises after the ninth edge and the bench
  requires it low through the eighth.
* ``tap_power_up`` reaches the faulty start state of the old loop by stopping tck one edge
  after leaving Test-Logic-Reset in two earlier power-ups, a sequence chosen from how that
  loop behaved. A loop that failed in another way might not be caught every time.
* The random phases and low times come from ``$urandom`` and change when the simulator is
  seeded again, as sign-off's gate-level runs are.
* A trst_n pulse of about 2 ns or less, followed at once by a tck edge that leaves
  Test-Logic-Reset, could still leave an extra toggle in the loop. The integration notes ask
  for trst_n low for three core cycles with core_clk running.
