Drc-landings-1: the SRAM supply landings of the partition grid
==============================================================

Release 1.0's top-level deck run left 5,569 markers of M4.W.3 and 120 of M4.S.2, all inside
the 120 SRAM outlines. The kit has no layout of either SRAM: its GDS folder holds only the
standard-cell libraries and the platform streams the fakeram cells empty. Every M4 shape
inside an SRAM outline is therefore the partition's own drawing.

Cause
-----

We read the partition's floorplan database (vias of the supply nets) and ran the flow's
KLayout deck by hand on a clip of the partition GDS around six SRAMs (113 to 149 um by 25 to
118 um).

================  ===================================================================
marker class      shape that explains it
================  ===================================================================
M4.W.3            the grid's M4-M5 landing (``via4_5_216_96_2_1_250_58``, 8,325 of them)
                  on each SRAM supply pin under an M5 strap, drawn to the strap-pin
                  intersection, 0.216 by 0.096 um; 0.096 um is four times M4's minimum
                  width, which the rule forbids
M4.S.2            a partial landing (``VIA45_1_2_58_58``, 333) where a strap straddles the
                  west edge of an SRAM column; it starts on the pin's end 0.048 um inside
                  the SRAM, 0.024 um from the router's M4 wire on the signal pin beside it
================  ===================================================================

The partition's own sign-off run draws its level's SRAMs as their LEF pins and drops the
markers there, which hides both classes. At the top the SRAMs are inside the partition's
GDS and the same shapes count.

Repair
------

``flow/scripts/sram_landings.tcl`` runs after the grid (commit 017863d). It redraws each
whole landing 0.072 um tall, three minimum widths, with one V4 bar, centered in its pin, and
removes the partial ones. Each pin row keeps the landings under the straps that cross it
whole. The log of the rebuilt partition::

    SRAM supply landings: 8325 redrawn 0.072 um tall, 333 partial ones removed

The same clip, deck by hand:

============  ==========  ==========
rule          before      after
============  ==========  ==========
M4.W.3        both vias   0
M4.S.2        104         0
M4.S.3        197         0
============  ==========  ==========

The clip's other markers lie on its cut edges or in vias that the cut split. A clip of the
rebuilt top's GDS at the same six SRAMs of one partition gives the same result. The
partition's whole sign-off run on the rebuilt layout passed its deck (runs/signoff-partition-3.rst),
and the top's deck judges both rules again in the top's whole run (runs/signoff-top-7.rst).

The stand-in check ``make check-drc-sram`` and the two 'tool:' rows of ``signoff/pending``
are removed. The check only tested that each marker lay inside an SRAM outline, which a real
error of the partition's wiring there would also have passed.
