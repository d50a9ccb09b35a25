Sign-off of the top on flow-5
=============================

The sign-off command ran on flow-5's top (scripts of commit aee506b, runs/flow-5.rst) in
two parts, each with its own output folder: ``--only slack,electrical,clocks,crossings,routing``
at three cores and ``--only drc`` at five. Power, ir and levels did not run on this
layout, since levels needs the partition's whole run on the same GDS (runs/signoff-4.rst),
which had not ended. Neither part is a whole run, so neither gives a verdict; the top's
only whole run is still runs/signoff-top-1.rst, on flow-3's layout.

::

    PASS  crossings    12 of 12 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 792 s
    OPEN  slack        61 of 63 items passed, 793 s
          fail setup/func/SS: -0.048471 ns (at least 0), tx_in_data[302] to
               u_pins.beat_data[302]$_DFF_P_/D; 577 of 15567 endpoints miss, by 8.136 ns in all
    FAIL  routing      5 of 6 items passed, 1456 s
          fail pending/*: nothing fails under the pending row kpalime_dm:routing: remove the row
    PASS  clocks       24 of 24 items passed, 2614 s
    figures: setup_slack_ns=-0.048471 hold_slack_ns=0.001627

The routing row was removed for this reason (commit cf58cd5): with the partition's pins
eight M5 widths deep the router leaves no short at the partitions' edges. The 1,428 port
registers lie within 25.6 ps of their mean at SS and 14.6 ps at FF (35.45 allowed, 30 in
the design review's R9). Hold is met at every corner (+1.6 ps), and every setup miss is a
north input into its pin register. The worst one,
from the setup report at SS:

::

     0.7441 ^ clock_tap_1/Y (BUFx12f_ASAP7_75t_SL)      reference register's tap, late
     1.3566 v input external delay                      320 ps after the reference
     1.6096   data arrival time                         eight hold buffers, 253 ps
     1.3621 ^ clock_tap_7/Y (BUFx12f_ASAP7_75t_SL)      pin register's tap, early
     1.5611   library setup time
    -0.0485   slack (VIOLATED)

The hold buffers are there for FF, where the same pin register's late clock lies about 86
ps after the reference's early one. At SS they are 2.2 times slower and the clocks lie
about 130 ps the other way. The Ports section of the Kpalime-DM specification gives the
arithmetic. On flow-4's top the same ports missed setup by 75.6 ps with hold met, and on
flow-5's first top, without the hold margin, by 38.2 ps with hold missing by 6.1 ps at FF.

The deck (``--only drc``, five cores) was stopped after 413 of the top's 696 windows, at
about two hours, when the partition's whole run had been stopped by the machine running
out of memory and needed it back. Read as they stand, those 413 windows hold no M6.W.2
marker, where flow-3's layout (runs/signoff-top-1.rst) had 575 in the same windows. They
hold no M4.W.3 or M4.S.2 marker either, and neither did flow-3's layout there, so the
retry of the two M4 rows says nothing yet. This is no check result: the deck did not
reach its end and sign-off did not judge it, so the three drc rows stay in
signoff/pending.
