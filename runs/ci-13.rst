CI-13: a clean clone with the top's ECO filling its sites
=========================================================

A clean clone of commit b9c06a5 (the top's ECO places fillers in the sites of the hold
buffers it gives back, and the layout integrity check counts empty row spans), ``.ci/run``
with an empty HOME, alone on the machine: exit 0 in 23 minutes, 34 of 34 parts passed. The
34th is the new bad input, empty_rows.log.

==========================================  =====================================
part                                        result
==========================================  =====================================
synthesis                                   83,728 cells a partition
last flow reports                           partition +1.28 / +7.94 ps,
                                            top +4.08 / +5.14 ps, no router
                                            violation
top ECO                                     1,202 fillers placed
layout integrity, rows                      0 empty spans at both levels
                                            (top 132 rows, partition 520)
SLVT share (check-slvt)                     17.70% of 795,249 instances
flops behind gates (check-gating)           99.18% of 173,067
flat timing (check-flat)                    met, spread 48.9 ps SS, 45.6 ps FF
power (check-power), standard cells at SS   full 520.91 mW, partial 237.62 mW
                                            (45.6%), idle 39.89 mW (7.7%)
SRAM enables (check-sram-enable)            idle 0 of 120, partial 48 of 120
bad inputs                                  every one caught, the rows case
                                            with "596 empty row spans"
==========================================  =====================================

The later commits change documents and run records only.
