Views-2: the partition's derates are counted once at the top
=============================================================

The first hand-off (runs/views-1.rst) found that the partition's timing views are written
with its 5% OCV derates in effect, so that the derates reach the models' setup and hold
checks, and took it that the top derates those checks again. The top's constraints set
``set_timing_derate`` on cell and net delays only (``-cell_delay``, ``-net_delay``). A check
arc of a model is a timing check, which only ``-cell_check`` derates, so the top should
leave it as written. This was tried on the release views.

What was run
------------

One OpenSTA session a view, on the release build's ``shaping_partition_slow.lib`` and
``shaping_partition_fast.lib`` (commit a5448c3), with a one-instance netlist that drives
``tx_block_valid`` from an input port::

    create_clock -name clk -period 0.709 [get_ports clk]
    set_input_delay 0.3 -clock clk [get_ports d]
    report_checks -to u/tx_block_valid                  ;# no derates
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    report_checks -to u/tx_block_valid                  ;# the top's derates
    set_timing_derate -early -cell_check 0.95
    set_timing_derate -late -cell_check 1.05
    report_checks -to u/tx_block_valid                  ;# checks derated too

Result
------

===========================  ==================  ==================  ==================
library setup time (ps)      no derates          cell delay derates  check derates too
===========================  ==================  ==================  ==================
slow view                    -3.60               -3.60               -3.78
fast view                    16.59               16.59               17.42
===========================  ==================  ==================  ==================

The top's derates leave the models' checks unchanged, and only a check derate moves them.
The partition's internal paths behind its input pins are therefore derated once at the
top, inside the model, and the top's own clock and data paths once, by the top's
constraints. The statement in the README and in the Hand-off views document that the margin
is counted twice was wrong for these constraints; both now say that it is counted once, and
that a level above which also derates checks would count it twice.

Not run: the clock-to-output arcs were not compared in the same way (views-1 found that the
models carry no derate in them, so the top's cell delay derate applies to them once), and no
path of the top's own sign-off was read for this.
