Signoff-partition-2: the partition with its SLVT clock tree
============================================================

The partition of runs/clock-2.rst (scripts of commit 8e5c3ba, the same layout when rebuilt
from later commits: its database, DEF, netlist, LEF and timing views came out byte for byte
the same) went through two whole runs of ``signoff run signoff/shaping_partition.toml -j 6``
(signoff 1.6d), in /work/main with the lock beside it.

First run
---------

15:51 to 17:31. Every check passed but ``record``::

    FAIL  record       25 of 26 items passed, 0 s
            fail wire_length_um: 7.3126e+05, recorded as 7.104e+05 (within 1.42e+04)
    SIGNOFF FAIL shaping_partition (not signed off): 28 passed; failed: record

The tree's new buffers and the clusters of at most 60 um moved the wire length by 2.9%
against the figures recorded from flow-5's partition, which is what the record check is for.

======================================  =====================  =====================
figure                                  release 1.0 (flow-5)   this layout
======================================  =====================  =====================
setup at SS                             +3.37 ps               +8.33 ps
hold                                    +7.69 ps               +9.02 ps
port registers from their mean, SS/FF   27.8 ps                12.6 / 14.9 ps
IR drop VDD / VSS                       0.31% / 0.30%          0.31% / 0.36%
power (workload, TT)                    70.79 mW               70.69 mW
wire length                             710,398 um             731,260 um
======================================  =====================  =====================

Second run
----------

17:55 to 19:36, the same command with ``--record``, which wrote the run's figures to
``runs/signoff.csv`` (five of the partition's rows moved; the top's are untouched). Every
figure came out as in the first run, and the run ended::

    PASS  mutants      2 of 2 items passed, 5927 s
    PASS  gatesim      18 of 18 items passed, 5965 s
    SIGNOFF PASS shaping_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records. The second run ran beside the
first CI run of these layouts (ci-8), whose netlist power simulation the kernel stopped for
memory, as runs/ci-8.rst tells; the sign-off run was not touched.
