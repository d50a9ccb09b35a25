Slack-retry-1: the top's slack row tried again on the release layout
====================================================================

``signoff run signoff/kpalime_dm.toml --only slack -j 8`` (signoff 1.6d) on the release
build of commit a5448c3, in the release checkout beside the lock, 24 December 05:48 to
05:54 (6.6 minutes, 1.9 GB peak). The inputs are those of runs/release-1.rst, byte for
byte. Result::

    OPEN  slack        55 of 63 items passed, 394 s
    setup_slack_func_SS_ns=-0.042286  hold_slack_func_FF_ns=-0.026805  hold_slack_func_TT_ns=-0.018733

These are the release run's figures to the picosecond. The command's SPEF still gives
``clock_trunk_1_net`` (one 224.6 um run of the trunk, drawn 0.16 um wide) 2,992 ohm over 13
resistors at SS and at FF, against 822 ohm over 21 resistors in the flow's extraction of the
same database (``6_final.spef``). The row stays a 'tool:' row.

Where the window goes
---------------------

Both misses are at north inputs. The worst setup path (``tx_in_data[13]`` into
``u_pins.beat_data[13]``) counts its input delay from the reference register
``u_pins.rx_beat_amp[332]`` on tap 7, whose late arrival is 1,136.4 ps, and captures on tap 0
at 989.9 ps early: 146.5 ps of the 709 ps period go to the clock alone. The trunk's stages
read 77 to 108 ps each in the command's extraction, and the trunk ends at 711.7 ps.

The worst hold path (``tx_in_config`` into ``u_pins.ready_register``) has its reference
register and its pin register on the same tap, both behind ``clock_tap_3``, yet the report
gives the clock reconvergence pessimism as 0.0000: the timer takes no credit for a common
clock path on a path whose launch is an input delay with a reference pin. The 83 ps between
the late and early arrivals at ``clock_tap_3`` are therefore lost whole. This is what the
specification's Ports section assumes (g of about a tenth of the latency).

Three trunk designs against the cause
-------------------------------------

================================================  ==================  ===============================
trunk (runs/clock-1.rst)                          latency at SS       north inputs
================================================  ==================  ===============================
flow-5: default width, 17 stages of 114 um        970 ps (port regs)  setup -48.5 ps in sign-off,
                                                                      hold met
trial B: default width, 15 stages, SLVT hold      924.3 ps            setup -50.28 ps in the flow,
buffers                                           (partitions' mean)  hold +9.61
flow-6/7: drawn 0.16 um runs, 8 stages            788 ps (flow's      setup +1.19, hold +8.47 in the
                                                  extraction)         flow; -42.3 / -26.8 in sign-off
================================================  ==================  ===============================

At the default width a stage of about 114 um is already close to the fastest per length
(the wire's delay grows with the square of the stage, below), and flow-5's trunk took 605 ps
to its ends against 404 ps for the drawn one (mean of early and late, runs/clock-1.rst). The
routing limit (no signal above M7) leaves no layer of lower resistance. Only a wider wire
shortens the trunk, and the command reads any width as the default one. The flow's own
timing of the release layout and flat timing through both levels stand in, as listed in
signoff/pending.

The fastest trunk at the default width
--------------------------------------

``flow/scripts/trunk_stage.py`` times a chain of eight repeaters in OpenSTA at SS, each net a
uniform line of the resistance and capacitance given per um, and prints one stage's delay
(mean of rise and fall, late, no derate) against the stage length. With the command's own
reading of the trunk, 13.3 ohm/um (2,992 ohm over the 224.6 um run, vias in) and 0.14 fF/um
(its 32.0 fF over the run), and with the platform's M6 estimate of 0.176 fF/um:

================================  ========  =======  =======  =======  =======
repeater, fF/um                   100 um    114 um   130 um   160 um   200 um
================================  ========  =======  =======  =======  =======
BUFx12f SLVT, 0.14                0.329     0.321    0.316    0.316    0.325
BUFx16f SLVT, 0.14                0.352     0.342    0.335    0.332    0.339
BUFx24 SLVT, 0.14                 0.400     -        0.373    0.366    0.368
BUFx12f LVT, 0.14                 -         0.371    -        0.360    -
BUFx12f SLVT, 0.176               0.365     0.358    0.356    0.361    -
BUFx16f SLVT, 0.176               0.388     0.378    0.374    0.377    -
================================  ========  =======  =======  =======  =======

(ps/um.) The best is flat between 114 and 160 um, at 0.32 to 0.36 ps/um, so the 1,712 um from
the port to each root gate take at least 540 to 610 ps at the default width, against 404 ps
for the drawn runs in the flow's extraction. That is 140 to 200 ps more latency at the port
registers. By the specification's Ports section each 100 ps of it takes about 10 ps from
setup at SS and asks 6.7 ps more hold delay at FF, which an SLVT hold buffer pays with 12 ps
at SS: 22 ps of the north inputs' window, or 31 to 44 ps here. Flow-7 has 1.19 ps of setup
and 8.47 ps of hold to spare, about 16 ps of window at SS. No repeater choice at the default
width closes them, which is what flow-5 (605 ps at the trunk's ends) and trial B showed in
layout.

Not run
-------

The deck was not run again: the GDS is the release run's (same hash) and the command is the
same version, so its 5,569 M4.W.3 and 120 M4.S.2 markers stand from runs/release-1.rst.
They come from the partition grid's landings on the SRAMs' M4 supply pins
(runs/signoff-top-1.rst).
