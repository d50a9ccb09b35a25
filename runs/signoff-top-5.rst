Signoff-top-5: the deck on flow-6's top
========================================

``signoff run signoff/kpalime_dm.toml --only drc -j 12`` on the top of runs/clock-1.rst
(trial 4) with flow-5's partition, 23 December 16:02 to 17:25, alone on the machine::

    FAIL  drc          3 of 6 items passed, 5116 s
          fail pending/rule/M6.W.2: nothing fails under the pending row kpalime_dm:drc:rule/M6.W.2: remove the row
          fail rule/M4.S.2: 120 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
          fail rule/M4.W.3: 5569 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
          note: the deck ran on 696 of the die's 3477 windows; --seed draws others
          note: 458356 markers lie in 16 rules that stock blocks break too, and are not judged

- M6.W.2: no marker in the 696 windows (1,276 on flow-3's layout before the landing pads
  were split into bars, commit 8f9640a). The row is gone from signoff/pending.
- The drawn 0.16 um trunk runs raised no marker.
- M4.W.3 and M4.S.2: the own check ``make check-drc-sram`` on this run's drc folder and
  flow-6's top GDS::

      pass drc-sram M4.W.3: 5569 markers, each inside one of 120 SRAM outlines
      pass drc-sram M4.S.2: 120 markers, each inside one of 120 SRAM outlines

  The check tests only that each marker lies inside an SRAM outline, which every one does,
  and that does not tell them from the project's own wiring there. The SRAM cells are
  empty, and the markers come from the partition grid's landings on the SRAMs' M4 supply
  pins (runs/signoff-top-1.rst). The two rows stayed 'tool:' rows, which that cause does
  not support.
