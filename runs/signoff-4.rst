Fourth whole sign-off of the partition
======================================

The whole sign-off command ran on the partition's layout of flow-5 (scripts of commit
aee506b, runs/flow-5.rst), at eight cores and with ``--record``, from 06:07. This is the
GDS that the top's layout of flow-5 holds. When this record was written the run had not
ended, and these checks had passed:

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

The deck, clocks, power, ir and the gate-level tests were still running, so the run has
no verdict here. It cannot pass in any case: its mutants check stopped with an error
(``OSError: [Errno 28] No space left on device`` in the mutant prover's file write, in
OUT/mutants.traceback), because the build disk was full for about a minute at 06:46. A
swap file made against the memory shortage below took the disk's last space, and was
removed at once. A crash is no pass, so the partition needs another whole run.

=====================  ======================  ======================
item                   signoff-3 (flow-4)      this run (flow-5)
=====================  ======================  ======================
setup, func/SS         -14.4 ps, 8 ends        met
hold, FF               +8.0 ps                 met
pins over slew, SS     21 (517 ps)             0
port-register skew     39.8 ps (35.45)         not yet judged
gate-level BIST        no verdict in 20 min    not yet judged
=====================  ======================  ======================

Two earlier tries on the same layout gave no verdict. The first was stopped by hand
after its slack and electrical checks had passed in full, because signoff/pending still
held rows for them and a whole run fails on a row under which nothing fails. The second
was ended by the machine running out of memory, with the gate-level netlist builds (about
9 GB each), the top's deck run and the top's timing run side by side; its log ends after
corners, with every check until then passing. This run had the machine to itself apart
from a rebuild of the flow that confirmed the partition's database hashes from commit
a543f3c at eight cores (identical after the tree, routing, the ECO and fill).
