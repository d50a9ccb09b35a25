Signoff-top-8: the top with the ECO's empty sites filled
========================================================

The top's ECO gives back hold buffers on paths with short setup (runs/signoff-top-7.rst).
It ran after the route stage had placed its fillers and placed none itself, so each buffer
given back left its sites empty. The partition's ECO ends with filler placement. The top's
did not.

- **Found by** reading the ECO script against the partition's. The sites were then counted
  with a rows item added to the layout integrity check (``checks/layout_integrity.tcl``).
- **Bad input.** On the top layout of commit 99c2221 the item read ``integrity rows 132
  empty 596 x=40.986,y=1.35``, and ``layout_integrity.py`` failed with "596 empty row
  spans". The standard-cell placement check had passed on that layout, because an empty
  site breaks no placement rule.
- **Case.** That run's figures are the case ``tests/cases/checks/integrity/empty_rows.log``
  (``make checks-bad``: ``caught check-rows``).
- **Fix.** Commit 2dcfa74 adds filler placement, a placement check and the supply connection
  at the end of ``flow/scripts/route_eco_top.tcl``. Only the top's ECO and finish stages ran
  again (``make gds-top``); the partition is unchanged.

ECO log of the new layout::

    ECO max swaps: 103
    ECO min swaps: 0
    [INFO DPL-0001] Placed 1202 filler instances.
    worst slack max 4.08
    worst slack min 5.13

``signoff run signoff/kpalime_dm.toml -j 8 --record`` (signoff 1.6d), 12:44 to 13:58, alone
for its first 23 minutes, then beside ``make checks`` and ``make checks-bad``::

    PASS  slack        63 of 63 items passed, 600 s
    PASS  clocks       24 of 24 items passed, 992 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  lvs          7 of 7 items passed, 1204 s
    PASS  routing      5 of 5 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 4457 s
            note: the deck ran on 696 of the die's 3477 windows; --seed draws others
            note: 447193 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpalime_dm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote its 25 figures again. They equal the committed runs/signoff.csv
value for value, so the file is unchanged; the cell area stayed 7,998.72 um2, so that figure
leaves fillers out.

==================================  =========================  ======================
figure                              signoff-top-7 (99c2221)    this run (2dcfa74)
==================================  =========================  ======================
empty row spans (integrity)         596                        0
fillers placed by the ECO           0                          1,202
flow setup / hold                   +4.08 / +5.13 ps           +4.08 / +5.14 ps
setup at SS (sign-off)              +0.15 ps                   +0.15 ps
hold at FF (sign-off)               +1.35 ps                   +1.35 ps
port registers from their mean      20.9 ps (SS)               20.9 ps (SS)
IR drop VDD / VSS                   1.04% / 1.21%              1.04% / 1.21%
power (workload, TT)                613.3 mW                   613.3 mW
mutants, all / control              28 of 30, 19 of 20         28 of 30, 19 of 20
coverage, lines / branches          99.5% / 97.9%              99.5% / 97.9%
deck markers judged                 none                       none
==================================  =========================  ======================

``make checks`` and ``make checks-bad`` on this layout, in the working build: 16 of 16
passed, and 18 of 18 bad inputs were caught, the new rows case among them. The figures are
those of CI-11: SLVT 17.70%, gated 99.18%, flat spread 48.9 / 45.6 ps, power full 520.91 mW,
partial 237.62 mW (45.6%) and idle 39.89 mW (7.7%).

The layout picture drawn from this run's GDS (M6 and M7, the command of
runs/eco-top-1.rst) is byte for byte the committed ``runs/kpalime_dm_final.png``, since
fillers carry no metal on those layers.
