Hand-off views
==============

Kpalime-DM is handed to chip integration as two hardened levels: the partition
(``shaping_partition``), placed eight times, and the top (``kpalime_dm``) that holds them.
``make views`` writes the views of both levels from their finished layouts (``6_final``)
into ``build/views/LEVEL/``, and a manifest beside them. It runs in about a minute and a
half and needs no layout step, only the flow's results and the scripts of the checkout.

Files
-----

Each level's folder holds the files below, named after the level.

===================  ==========================================================================
file                 content
===================  ==========================================================================
``LEVEL.gds``        the flow's final GDS, with every cell, SRAM and (at the top) partition
                     layout merged in
``LEVEL.lef``        abstract: outline, signal pins, supply pins, and every routing layer that
                     the level uses blocked over the whole die (M1 to M5 for the partition, M1
                     to M9 for the top)
``LEVEL_slow.lib``   timing model at SS, 0.63 V, 100 C
``LEVEL_typ.lib``    timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``   timing model at FF, 0.77 V, 0 C
``LEVEL.v``          routed netlist without supply pins, the same as the flow's ``6_final.v``
``LEVEL.pg.v``       routed netlist with the VDD and VSS connection of each instance
``LEVEL.spef``       parasitics of the routed wires
``LEVEL_func.sdc``   constraints of the functional mode
``LEVEL_shift.sdc``  constraints of scan shift (core_clk at 5 ns, scan_en and test_mode at 1)
``LEVEL_bist.sdc``   constraints of memory BIST
===================  ==========================================================================

Both netlists leave out the fill, decap and tap cells, which have no signal pins. The top
instantiates ``shaping_partition`` eight times and leaves it undefined, in its netlist and
in its parasitics alike. For gate-level simulation or flat timing, the
partition's netlist and SPEF come from its own folder, one SPEF copy per instance. The top's
timing model already contains the partitions, through their timing views of the same
corner.

``build/views/manifest.tsv`` lists every file with its size, SHA-256, the commit at which
it was written (marked dirty, with counts, when the tree differed from that commit), and
the database that it came from. Its header gives the size and SHA-256 of each level's
``6_final.odb``. ``make views`` fails if a folder holds a file that the manifest does not
list, or misses one that it should.

How they are made
-----------------

The timing models are written by ``flow/scripts/write_views.tcl``, in one session a
corner, with only that corner's libraries loaded. With several corners in one session
the fast model would get the slow clock-to-output, which hides hold misses at the level
above. The constraints are read with ``WRITE_VIEWS`` set, which drops their
``set_driving_cell`` lines, because the model would otherwise count the driver into every
arc. The session reads the flow's parasitics, propagates the clocks and sets their source
latency to zero. No mode's case values are applied, so the models hold the arcs of every
mode, scan included. The model writer leaves out path exceptions with ``-through`` or
``-to``, so some arcs may be tighter than the constraints allow (the bounds between
core_clk and tck at the top, for example). The top's flow times only the slow and
fast corners, so its typical model takes the kit's typical cells and the partition's
typical model.

The SPEF is the flow's own extraction of the final database. The ASAP7 platform has one
set of extraction rules (``rcx_patterns.rules``) with a single process corner, so there is
one SPEF a level, and it serves the slow, typical and fast corners alike, as it does in the
flow. We do not scale it to make corner copies, since no rule in the kit says how.

The constraints of each mode are the level's own (``constraints/LEVEL.sdc``), read by
``flow/scripts/write_mode_sdc.tcl`` on the final database with the routed parasitics and
the clock tree counted as built, as sign-off reads them, and written out again by the
timer. ``flow/scripts/plain_sdc.py`` then joins the commands that differ only in their
ports, names a bus as ``NAME[*]`` where every bit has the same constraint, and drops the
library name from ``set_driving_cell``, since that name belongs to one corner. The files
need neither the mode variable nor sign-off's helper script. Their reasons for each
exception stand in the level's constraints file. The port budgets count from the register
that ``-reference_pin`` names, which exists only in the netlist. It is the register nearest
the mean clock arrival over the slow and fast corners together, while sign-off picks one
for each corner, so the two may name different registers. In both
levels the func and bist files are the same, because the two modes differ only in what
runs.

Every target keeps a stamp of the SHA-256 of its inputs: the final database, GDS and SPEF,
the timing views' stamp, the hand-off scripts and the level's constraints. A view is
written again when one of these changes its content, and never for a date alone. The
hand-off scripts stay out of the layout stages' stamps, so a change to them redoes no
layout.

What they leave out
-------------------

* The SRAMs have a typical Liberty view only. The partition's slow and fast models, and
  through them the top's, therefore carry typical SRAM timing, and every SRAM figure in
  them is an estimate.
* There are no noise or power views. The models have no power groups and the LEF has no
  antenna values.
* The models are written with the level's own 5% OCV derates in effect, and these reach
  the setup, hold, pulse-width and period checks but not the clock-to-output or clock tree
  arcs. The top's constraints derate cell and net delays only, which leaves the models'
  checks as written, so the partition's derates count once there. A level above that also
  derates timing checks (``set_timing_derate -cell_check``) would count them twice. The
  size of the effect is given in the run record of the first hand-off.
* All three corners' models of a level use the same library name (the level's), so a tool
  that loads two corners in one session warns that the library was read before.
* The top's abstract lists every shape of its supply grid as pin shapes, from the M9 straps
  down to the via landings on M3, which makes it about 41 MB.
