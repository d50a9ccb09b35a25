Test enables of the inferred clock gates
========================================

The scan shift check (``make check-scan``) found that none of the partition's 12 chains
shifts. Synthesis ties the test enable (SE) of each of the 3,792 clock gates it infers
low, so in shift mode the chains stop at every gated register. Only the 20 gates that
the RTL instantiates through ``clock_gate`` take ``test_mode``.

A floorplan hook that moved every gate's SE pin to ``test_mode`` was added in commit
7e66178. It reported::

    [INFO FLW-0933] 3792 clock gates now take test_mode, 0 tie cells removed

The partition then placed and built its tree as before, but detailed routing ended with
64 to 72 violations (37 shorts, 12 end-of-line keep-outs, 8 cut spacings and others),
where the same flow without the hook had ended with none. The extraction after routing
refused the layout (``RCX-0577: 65 faults of the layout``), so the partition stopped at
the clock tree.

=============================  ==================  ===================
run                            router violations   stage reached
=============================  ==================  ===================
without the hook (05:03)       0                   GDS
with the hook (05:20)          64 to 72            clock tree
=============================  ==================  ===================

The hook was taken out again so that both levels reach GDS, and check-scan stays an
open item in signoff/pending. We have not yet found why the rewired test-mode net,
which the repair buffers into a tree of its own, leaves the router with shorts.
