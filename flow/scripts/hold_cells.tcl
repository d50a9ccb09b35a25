# Buffers for hold repair from the threshold whose delay changes least between corners
#
# A hold delay that a path needs at FF costs its SS value in setup, which matters where the
# window is narrow (the top's north inputs). In the kit's Liberty, at the smallest load and slew,
# a buffer takes 1.6 to 1.7 times as long at SS as at FF in SLVT, 1.7 to 1.8 in LVT and 1.9 to
# 2.0 in RVT. Where HOLD_DONT_USE names the other thresholds' buffers, repair takes SLVT ones.
if {[info exists ::env(HOLD_DONT_USE)]} {
  set_dont_use $::env(HOLD_DONT_USE)
}
