Fourth whole sign-off of the partition
======================================

The whole sign-off command ran on the partition's layout of flow-5 (scripts of commit
aee506b, runs/flow-5.rst), at eight cores and with ``--record``, from 06:07. This is the
GDS that the top's layout of flow-5 holds. When this record was written only the
gate-level BIST tests on the routed netlist were still running. These checks had passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  structure    6 of 6 items passed, 128 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  crossings    4 of 4 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 705 s
    PASS  macros       11 of 11 items passed, 711 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  bench        12 of 12 items passed, 1240 s
    PASS  electrical   19 of 19 items passed, 1340 s
    PASS  parasitics   3 of 3 items passed, 1340 s
    PASS  slack        54 of 54 items passed, 1358 s
    PASS  corners      14 of 14 items passed, 1360 s
    PASS  coverage     3 of 3 items passed, 1478 s
    PASS  rtl          7 of 7 items passed, 1671 s
    PASS  routing      5 of 5 items passed, 2797 s

and these had stopped with an error, which is no pass:

::

    ERROR drc          2 of 3 items passed, 2525 s
            error run: deck.drc left no readable report in $report: unclosed token: line 521, column 108; see OUT/drc/window52.log
    ERROR sdc          0 of 1 items passed, 2786 s
            error run: openroad exited with 1: no output; see OUT/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 2786 s
            error run: openroad exited with 1: no output; see OUT/timing/func/SS/audit.log
    ERROR constrained  0 of 1 items passed, 2786 s
            error run: openroad exited with 1: no output; see OUT/timing/func/SS/audit.log
    ERROR clocks       0 of 1 items passed, 2786 s
            error run: openroad exited with 1: no output; see OUT/timing/func/SS/audit.log
    ERROR mutants      0 of 1 items passed, 2829 s
            error run: signoff itself failed (OSError(28, 'No space left on device')); see OUT/mutants.traceback
    ERROR power        0 of 1 items passed, 4698 s
            error run: verilator had not finished after 60 minutes (patience = 3 triples every time-out); see OUT/activity/build.log
    ERROR ir           0 of 1 items passed, 4698 s
            error run: verilator had not finished after 60 minutes (patience = 3 triples every time-out); see OUT/activity/build.log

The deck window, the timing audit session and the mutant prover all failed between 06:46
and 06:47, while the build disk was full: a swap file made against the memory shortage
described below took the disk's last space, and was removed within a minute. The power
and ir checks failed because the netlist build for the activity run did not end within
the command's 60 minutes, beside two gate-level builds of about 9.5 GB each. So this run
cannot pass, and the partition needs another whole run on a machine left to it. The
port-register skew (clocks) was not judged on this layout.

=====================  ======================  ======================
item                   signoff-3 (flow-4)      this run (flow-5)
=====================  ======================  ======================
setup, func/SS         -14.4 ps, 8 ends        met
hold, FF               +8.0 ps                 met
pins over slew, SS     21 (517 ps)             0
port-register skew     39.8 ps (35.45)         not judged (error)
gate-level BIST        no verdict in 20 min    running at the stop
=====================  ======================  ======================

Two earlier tries on the same layout gave no verdict. The first was stopped by hand
after its slack and electrical checks had passed in full, because signoff/pending still
held rows for them and a whole run fails on a row under which nothing fails. The second
was ended by the machine running out of memory, with the gate-level netlist builds (about
9 GB each), the top's deck run and the top's timing run side by side; its log ends after
corners, with every check until then passing. This run had the machine to itself apart
from a rebuild of the flow that confirmed the partition's database hashes from commit
a543f3c at eight cores (identical after the tree, routing, the ECO and fill).
