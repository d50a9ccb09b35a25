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

Cause and fix
-------------

Run again on the scripts of commit 138d912 with the hook after the floorplan, the partition
now stopped in global routing (``GRT-0232``, congestion too high). Global routing's demand
rose from 1,243,018 to 1,357,851 track units against the same layout without the hook,
with 7% of the die over capacity around x = 145 um, and timing-driven placement read
-8,887 ps of TNS where it had read -1,549 ps. The cells in the crowded spots were the
engines' mux logic (OA332, AO32), not the test-enable buffers, so the 3,792-load net had
moved the placement itself. The shorts of the earlier run came from the same crowding.

The hook now runs at the start of the detailed-placement hook (``place_finish.tcl``),
after global placement, and a design repair buffers the net before setup repair:

::

    [INFO FLW-0933] 3792 clock gates now take test_mode, 3792 tie cells removed
    [INFO RSZ-0038] Inserted 101 buffers in 7 nets.

=================================  ===========  ========  =======  =========  ==============
layout                             GRT demand   setup     hold     router     chains shifting
=================================  ===========  ========  =======  =========  ==============
partition, no hook (flow-2)        1,243,018    -10.1 ps  +9.6 ps  0          0 of 12
partition, hook after floorplan    1,357,851    -         -        GRT-0232   -
partition, hook after placement    1,271,084    -20.4 ps  +9.4 ps  0          12 of 12
top on that partition              -            -64.6 ps  -48.2 ps 5 shorts   104 of 104
=================================  ===========  ========  =======  =========  ==============

Setup and hold are the flow's finish reports at SS. ``make check-scan`` shifted all 12
partition chains (1,866 cycles at 5 ns), and ``make check-scan-top`` all 104 chains of
the top's final netlist with the partition's final netlist in each of the eight places.
These runs used the hook of this commit with one difference, a count of gates whose
test enable is driven already in its closing message. The partition's setup is 10 ps
worse than without the hook; its worst path is the same root-search path as in flow-2.
The whole sign-off runs of this session read the layouts without the hook
(``signoff-2.rst``).
