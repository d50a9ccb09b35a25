CI-12: a clean clone after the document corrections
===================================================

A clean clone of commit a0aa358 (the scripts, RTL and constraints of the signed-off layouts;
the commits since CI-11 change documents only), ``.ci/run`` with an empty HOME, alone on the
machine: exit 0 in 20 minutes, 33 of 33 parts passed.

==========================================  =====================================
part                                        result
==========================================  =====================================
last flow reports                           partition +1.28 / +7.94 ps,
                                            top +4.08 / +5.13 ps, no router
                                            violation
sign-off lock, design, bench, mutants,      pass at both levels (bench 15 and 16
coverage                                    items)
early sign-off on the placed layouts        pass at both levels
SLVT share (check-slvt)                     17.70% of 795,249 instances
flops behind gates (check-gating)           99.18% of 173,067
flat timing (check-flat)                    met, spread 48.9 ps SS, 45.6 ps FF
power (check-power), standard cells at SS   full 520.91 mW, partial 237.62 mW
                                            (45.6%), idle 39.89 mW (7.7%)
SRAM enables (check-sram-enable)            idle 0 of 120, partial 48 of 120
bad inputs                                  every one caught
==========================================  =====================================

The own checks' figures are those of CI-11, which the README's targets name.
