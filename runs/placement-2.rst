Second and third placement of the top
=====================================

After the first fix (commit 5e13057) the top was synthesized against the partition's
placed timing view and placed again. It missed by 158.8 ps, worse than before, with 41
failing endpoints (TNS -8,668 ps)::

    g_partition[0].u_partition/rx_amp_engine[0] (shaping_partition)  373.7  532.5 -158.8 (VIOLATED)
    clockgate$_234/ENA (ICGx1_ASAP7_75t_R)                              635.1  782.7 -147.6 (VIOLATED)
    u_tx_distributor.class_second_free[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 647.3  754.8 -107.5 (VIOLATED)

The partition's view asks 314 ps of setup at its input pins, because the partition
keeps 300 ps of input delay for itself. The engine choice for partition 0 came from the
middle of the die, 532 ps away. The new clock gates on the pin registers took their
enable from one pin across 1.8 mm, and the ready flags still evaluated the engine mask
in twelve levels.

Commit c3fe4b7 registers every signal that enters or leaves a partition beside that
partition, lets the pin registers capture every cycle and gates the next stage, and
loads a successor table of enabled engines on each mask change. Placed again, the top
met with +30.4 ps and no failing endpoint. The worst paths were::

    u_config_parser.engine_mask[19] -> u_tx_distributor.class_first_free[1]   +30.4 ps
    u_config_parser.engine_mask[11] -> u_tx_distributor.class_second_free[0]  +36.0 ps
    tx_in_valid (320 ps input delay) -> u_pins.slot_taken[1]                 +37.2 ps

=========  ===========  ===========
run        WNS          TNS
=========  ===========  ===========
place-1    -73.7 ps     -1,345 ps
place-1b   -158.8 ps    -8,668 ps
place-2    +30.4 ps     0
=========  ===========  ===========

The latency grew by one cycle each way (88 TX, 30 RX pin to pin), and all nine bench
runs still pass. Not checked at placement: hold, and the clock tree's balance against
the partitions' insertion delay.
