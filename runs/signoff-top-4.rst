Signoff-top-4: slack, electrical, clocks, crossings and routing on flow-6's top
================================================================================

``signoff run signoff/kpalime_dm.toml --only slack,electrical,clocks,crossings,routing -j 3``
on the top of runs/clock-1.rst (trial 4, scripts of commit f5ae8b2; the partition of
runs/flow-5.rst), 23 December, beside the partition's whole run. Verdict lines::

    PASS  crossings    12 of 12 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 541 s
    OPEN  slack        55 of 63 items passed, 542 s
    PASS  routing      5 of 5 items passed, 1211 s
    PASS  clocks       24 of 24 items passed, 2354 s
    SIGNOFF PARTIAL kpalime_dm (not signed off): 4 passed; open: slack

Slack::

    fail setup/func/SS: -0.042286 ns, tx_in_data[13] to u_pins.beat_data[13]$_DFF_P_/D;
         685 of 15567 endpoints miss
    fail hold/func/FF: -0.026805 ns, tx_in_config to u_pins.ready_register$_DFF_P_/D;
         214 of 15542 endpoints miss
    (the same in bist and shift, and hold -18.7 ps at TT)

Diagnosis
---------

The command read the trunk slower than the flow did: in its setup report each 228 um stage
takes 82 to 108 ps at SS (the flow: 45 to 55 ps), and the trunk ends at 711 ps late where the
flow's extraction puts them at 424 to 433 ps. Its parasitics give the run of clock_trunk_1_net
2,992 ohm and 32.0 fF; the flow's extraction of the same database gives 822 ohm and 46.3 fF.
2,992 ohm is what 224.6 um of M6 at its default width of 0.032 um gives (11.9 ohm/um), and 822
ohm is the 0.16 um run. The layout has the wide run: the DEF gives the net the rule
clock_trunk, whose M6 width is 0.160 um, and the run as a fixed M6 path
(``+ FIXED M6 ( 232742 166032 ) ( 457216 * )``), and the routed GDS holds one M6 shape from
232.662 to 457.296 um at 0.160 um height there (read with KLayout). The command's layout step
reads the DEF into its own database and extracts that; the fixed path comes out at the default
width. A second encoding, the run as a rectangle of the net's wire (trial A of
runs/clock-1.rst), left the router with 20 islands and was not kept.

With the trunk read narrow, the taps, which the flow set against its own extraction, are off
from the partitions by the difference, and both the north inputs' setup and the ready input's
hold miss. The flow's own timing of the same layout on its extraction reads setup -0.23 ps
(rx_in_amp[316], a south input) and hold +10.47 ps. This is listed in signoff/pending as a
'tool:' row, with the flow's figures standing in; the flow's -0.23 ps remains a miss of its own.
