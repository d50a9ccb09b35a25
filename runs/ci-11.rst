CI-11: a clean clone of the signed-off layouts' scripts
=======================================================

A clean clone of commit 90efa39 (the scripts, RTL and constraints of the signed-off layouts;
later commits change documents only), ``.ci/run`` with an empty HOME, alone on the machine:
exit 0 in 18 minutes, 33 of 33 parts passed. The stand-in SRAM marker check and its bad
input are no longer among them.

==========================================  =====================================
part                                        result
==========================================  =====================================
synthesis                                   83,728 cells a partition
flows to GDS, last flow reports             partition +1.30 / +7.94 ps,
                                            top +4.08 / +5.13 ps, no router
                                            violation
sign-off lock, design, bench, mutants,      pass at both levels (bench 15 and 16
coverage                                    items, twelve testbench runs)
early sign-off on the placed layouts        pass at both levels
SLVT share (check-slvt)                     17.70% of 795,249 instances
flops behind gates (check-gating)           99.18% of 173,067
flat timing (check-flat)                    met, spread 48.9 ps SS, 45.6 ps FF
power (check-power), standard cells at SS   full 520.91 mW, partial 237.62 mW
                                            (45.6%), idle 39.89 mW (7.7%)
SRAM enables (check-sram-enable)            idle 0 of 120, partial 48 of 120
bad inputs                                  every one caught
==========================================  =====================================

The same own checks and bad inputs, run in the working build on the same layouts before the
clone (``make checks`` and ``make checks-bad``, beside the top's deck), gave the same
figures: 16 of 16 passed and 17 of 17 bad inputs caught.
