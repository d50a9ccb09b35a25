eco-top-1: threshold ECO at the top (flow-7)
============================================

Flow-7 is flow-6's top (runs/clock-1.rst, trial 4) with a post-route ECO stage,
flow/scripts/route_eco_top.tcl, commits 727bdfd and ecdeaad, on flow-5's partition.
``make FLOW_CORES=4 eco-top`` and ``make FLOW_CORES=8 finish-top``, 23 December.

Cause
-----

The port budgets count from the register nearest the mean clock arrival, which the
constraints pick in the session that reads them. The flow reads them at the tree, with
estimated wires, and keeps that pick (``u_rx_distributor.pointer[31]``) in every later
stage's constraints. Sign-off reads them afresh on its extracted wires. Reading the
constraints after the flow's own extraction picks ``u_tx_distributor.slot_data[18]``, and
flow-6's top then misses at the north outputs::

    worst slack max -5.99      (rx_out_data outputs, SS)
    rx_out_data[146] (output)  530.14  529.07  -1.07 (VIOLATED)   (hold, FF)

A first pass that read the constraints before the extraction picked a third register,
chosen without any wire delay, and read -9.56 ps; it was not kept. The flat check had
shown the same outputs at -12.3 ps from a partition register (runs/ci-2.rst).

Fix
---

The ECO stage reads the extraction, then the constraints, and gives each cell of a
missing path a threshold twin, which has the same layout, so no net is routed again and
the trunk's fixed runs are untouched. Setup paths get faster twins while every pin of the
cell keeps 3 ps of hold. Hold paths get slower ones while it keeps 2 ps of setup. Clock
gates and clock buffers are left out: a pass that swapped partition 0's root gate
(``g_partition[0].u_power.u_gate.u_icg``) was discarded, since it moves every arrival
below the gate. The constraints that the ECO writes go on to the finish, so its report
reads the same reference as the ECO.

================================  ======================  =======================
                                  flow-6 (tree's pick)    flow-7 (extracted pick)
================================  ======================  =======================
setup, SS (flow's extraction)     -0.23 (rx_in_amp[316])  +1.19
setup with the extracted pick     -5.99                   +1.19
hold, FF (flow's extraction)      +10.47                  +8.47
hold with the extracted pick      -1.07                   +8.47
TNS                               -0.65                   0
swaps                             -                       61 faster, 3 slower
SLVT share (``make check-slvt``)  15.87%                  15.88%
================================  ======================  =======================

The faster swaps are 25 ``rx_out_data`` and 3 ``tx_out_amp`` pin registers (RVT to SLVT),
partition 0's root-gate enable register, and the inverters and output buffers behind
them. The slower ones are ``rx_out_data[146]``'s register (LVT to RVT), its inverter and
``output869``.

Flat timing
-----------

The flat check (``make check-flat``) now reads the top's constraints as written by a
session of the top alone, on its extracted wires with the partitions as blocks, one for
each corner (commit 1302d16). Before, the flat session picked its own register out of
every partition register, 7.9 ps (SS) after the top's mean, and on flow-7 read
``FAIL flat: slow setup -7.0 ps at 335 endpoints, worst rx_in_amp[316]``. With the top's
own pick (0.0 ps from the top's mean at SS and FF)::

    PASS flat: slack met and skew within 120 ps at slow and fast
    slow: 172,958 registers, spread 63.3 ... fast: spread 55.6
    fast hold inside the top: 8.0 from tx_in_config (-) to u_pins.ready_register$_DFF_P_/D

``make check-flat-bad`` still fails on its case (skew 367.2 ps at slow).

Not changed
-----------

The sign-off command still reads the trunk's wide runs at M6's default width, so its
slack check stays a 'tool:' row (signoff/pending); the flow's figures above stand in.

Picture
-------

runs/kpalime_dm_final.png is drawn from flow-7's 6_final.gds by
``flow/scripts/layout_picture.py GDS PNG --width 2400 --layers M6,M7 --macro-lef`` with the
kit's two fakeram LEFs (the trunk and branches on M6 and M7, the 120 SRAMs filled, the
partitions outlined). runs/shaping_partition_final.png is drawn the same way from flow-5's
partition GDS with ``--width 1200 --layers M4,M5``.
