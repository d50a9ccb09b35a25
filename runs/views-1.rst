Views-1: the first hand-off views of both levels
================================================

``make views`` at commit d610f06 wrote the hand-off views of flow-6's top (the layout of
runs/clock-1.rst, trial 4) and flow-5's partition, on 23 December. The flow's stamps of
those layouts predate changes to ``tools/tools.mk`` and four clock-tree scripts, so make
would have redone both flows. We held every layout stage and both synthesized netlists as
they were::

    make views -o build/flow/LEVEL/stamps/STAGE.done ... -o build/synth/LEVEL/LEVEL.v ...

with STAGE each of floorplan, place, cts, route, eco and finish, for both levels. The
partition's timing views were already up to date and were taken as they stood. The top's
three timing-view sessions took 13.6 s each at 0.87 GB, and the whole first run 102 s.
After a change to ``plain_sdc.py``, and again after one to ``write_netlists.tcl``, both
levels' hand-offs were written again (86.5 s, 1.27 GB at the largest session, 4 threads).
A run with nothing changed took 5.0 s, most of it hashing the databases, and wrote nothing.
Touching the top's constraints, ``write_mode_sdc.tcl`` and the top's SPEF, with their
contents unchanged, wrote nothing either.

The manifest begins::

    # Kpalime-DM hand-off views. Paths are relative to this file's folder, except the sources,
    # which are relative to the repository. The commit is the one at which each level's views were written.
    # source build/flow/shaping_partition/results/asap7/shaping_partition/base/6_final.odb  212367541  ba93c835...
    # source build/flow/kpalime_dm/results/asap7/kpalime_dm/base/6_final.odb  258989223  ec6c64cb...
    file  bytes  sha256  commit  source  note
    shaping_partition/shaping_partition.gds  137658262  61f028bd...  d610f065...  .../6_final.gds  the flow's GDS ...

All 22 rows name commit d610f06 with a clean tree, and all 22 hashes and sizes match the
files (``sha256sum -c`` on the manifest's columns). The views take 770 MB.

=========================  ===============  ===============
file                       partition        top
=========================  ===============  ===============
GDS                        137,658,262      275,233,218
LEF                        137,059          41,362,828
Liberty, slow              1,247,985        4,288,385
Liberty, typical           1,258,007        4,306,216
Liberty, fast              1,249,230        4,287,390
SPEF (every corner)        141,844,526      151,759,051
netlist                    12,952,643       5,844,989
netlist with supply pins   15,766,535       7,635,531
SDC, func, shift, bist     3,612 to 3,616   9,651 to 9,738
=========================  ===============  ===============

Checks
------

* Pins: every Liberty view has exactly the LEF's signal pins, with the same directions
  (partition 478, top 1,635). Comparing the partition's LEF with the top's slow view, as a
  bad input, fails with 450 and 1,607 pins unmatched.
* Outlines: the LEF sizes are 218.16 x 142.56 um for the partition and 1,827.36 x
  182.52 um for the top.
* Corners: the clock-to-output of the first table entry (rising output, smallest slew and
  load), early and late, in ps:

  ==============================  =============  =============  =============
  pin                             slow           typical        fast
  ==============================  =============  =============  =============
  partition ``tx_amp_valid``      523.4, 544.2   374.7, 389.1   291.4, 302.1
  partition ``cfg_busy``          481.4, 500.9   351.2, 364.6   277.2, 286.7
  top ``tx_out_valid``            910.4, 1047.0  700.9, 803.6   585.7, 668.8
  top ``rx_out_valid``            919.1, 967.2   704.6, 732.8   583.9, 607.0
  ==============================  =============  =============  =============

  The typical views were read with the TT libraries and the partition's typical view
  (nominal 0.70 V, 25 C in the file's header).
* Netlists: both levels' ``LEVEL.v`` equal the flow's ``6_final.v`` but for its first
  comment line.
* Constraints: each of the six SDC files was read back on its final layout and written out
  again. Broken into one statement per port, the result equals what the timer had written
  from the level's own constraints (1,445 statements for the partition, 5,122 for the top
  in func and bist and 4,914 in shift, none missing or added). A copy of the top's func file
  with one ``set_false_path -hold`` and ``rx_in_valid`` taken out, as a bad input, gave 3
  statements missing and 2 that differ.
* Manifest: a stray file in a level's folder, or a listed view removed, stops the manifest
  with the file's name.
* Reading elsewhere: OpenSTA (``sta``) read the top's netlist, SPEF and func constraints
  with the kit's libraries and the partition's view of the same corner, in 56 s at 0.8 GB.
  It reported setup +1.44 ps at SS (``g_partition[0].u_power.u_gate.u_icg/ENA``, then
  ``u_pins.rx_beat_amp[316]`` at +2.59) and hold +9.60 ps at FF. These show that the views
  load and link. They are no sign-off figure, since sign-off extracts the top itself.

The reference register of the port budgets in these files is
``u_tx_distributor.slot_data[18]`` at the top, chosen on the extracted layout over both
corners. The flow's own ``6_final.sdc``, written before extraction, names
``u_rx_distributor.pointer[31]``.

Found and left alone
--------------------

The view script writes its models with the level's 5% OCV derates in effect. A slow view of
the partition written with the derates set to 1.0 has the same 388 clock-to-output timing groups
and clock tree groups, but every one of its 283 setup and 283 hold checks differs, and so do the
pulse-width and period checks. At ``tx_block_valid`` the first entry of setup goes from
-20.3 to +3.6 ps and hold from 180.4 to 195.8 ps. The top's flow reads those views and
derates the partition's checks again, so that margin is counted twice there. Changing it
would change the views that the top's layout was made with, so it is left for a decision
and listed in the hand-off views document.

Not checked: the GDS files were not opened (they are copies whose hashes equal the flow's
GDS), the LEF abstracts were read by no tool here, the typical views were used by no timing
run, and the netlist with supply pins was not simulated.

Rerun on flow-7
---------------

After the top's ECO (runs/eco-top-1.rst), ``make views`` with the same ``-o`` list at
commit 18aca77 wrote the top's views of flow-7 again in 2 minutes. The partition's were up
to date and kept (commit d610f06 in the manifest, the same hashes as above). The top's GDS
is now 275,233,276 bytes and its SPEF 151,759,260. Its func constraints name
``u_tx_distributor.slot_data[18]`` as the port budgets' reference, the same register that the
ECO's session picked. The checks above were not repeated on these files.
