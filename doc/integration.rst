Kpalime-DM integration notes
============================

These notes are for the team that places Kpalime-DM in the DSP. The ports and registers
are in the Kpalime-DM interface document, and the design behind them in the
specification.

Placement in the chip
---------------------

The block is a strip of about 10:1 that sits between the outer FEC to the north and the
inner FEC to the south. The payload buses (``tx_in_*``, ``rx_out_*``) leave the north edge
and the amplitude buses (``tx_out_*``, ``rx_in_*``) the south edge, each in its
neighbour's bit order with block 0 at the west end. Clock, reset, scan and TAP pins are at
the west end. Signal routing uses M1 to M7. M8 and M9 carry power only, and the block's
M9 straps sit under the package bump columns.

Bring-up
--------

After ``core_rst_n`` is released, the tables are invalid and ``tx_in_ready`` is high. The
outer FEC sends the table load (89 configuration beats, the last of which is "tables
complete") and may send payload right behind it. Payload offered before the load is
taken and discarded, and its count can be read through the TAP (STATUS bits 31..16).
The engine mask starts with all 40 engines enabled.

The same load must be sent again after any BIST run, whether it finished or was aborted.

Power modes
-----------

Partial load is entered with an engine-mask beat that leaves two engines a partition.
No drain is needed. Idle needs no command: with no valid blocks every partition's root
clock gate closes, and no SRAM is enabled. The configuration path stays live in idle.

Test
----

In scan shift, ``scan_en`` and ``test_mode`` are high and ``core_clk`` runs at 200 MHz.
The TAP's own registers are on a chain of their own, shifted by ``tck``. Memory BIST runs
through the TAP's BIST instruction at the functional clock.
