Both levels rebuilt from the committed scripts
==============================================

Both levels were rebuilt from an empty build folder with the scripts of commit 138d912, at
eight threads: synthesis and the partition's flow took 8 minutes, its three timing views
15 s, and the top's synthesis and flow 3 minutes. The partition came out as in flow-1
(same worst path, same slack), so the flow repeats. The top differs from flow-1 because
its inputs changed: the partition's views are new, and scan reordering at the clock tree
now stops at a shared buffer (commit 101400c).

=========  ========  =========  =========  ==================  ===========
level      setup     TNS        hold       router violations   equivalence
=========  ========  =========  =========  ==================  ===========
partition  -10.1 ps  -306 ps    +9.6 ps    0                   proved
top        -50.4 ps  -2,469 ps  -50.6 ps   8 (M5 shorts)       proved
=========  ========  =========  =========  ==================  ===========

Slacks are the flow's finish reports at SS (``make flow-results``). SLVT cells are 12.25% of
the 839,081 instances of both routed levels (``make check-slvt``), and 99.20% of the
173,055 flops sit behind gates of their own level (``make check-gating``). ``make
equiv-layout`` proved both routed netlists equal to their RTL with scan_en and test_mode
held at 0 (partition 42 s, top 8 s). At flow-1 the top's routed netlist had differed at
2,872 points, because scan reordering had moved two RX bits that shared a buffer.

The partition's four failing endpoints all sit in engine 2's root search. The worst path
starts at the root SRAM's clock (392 ps, behind two gates and a buffer), spends 240 ps in
the macro's read and 380 ps in the adder chain, and ends at ``difference[30]``, whose
clock arrives 72 ps earlier than the SRAM's. Paths into the SRAMs' address pins miss by
up to 6 ps on the same clock, so moving the SRAM's clock only trades one miss for the
other. The last setup repair after routing ran three rounds and stopped at -14.2 ps with
only three cells resized in its last round::

    final |  0 |  3 |  0 |  0 |  0 | -0.0% | -14.194 | -310.6 | 93 | g_engine\[2\]...difference\[30\]$_DFFE_PP_/D

The top's worst setup path runs from partition 4's ``tx_amp_data[4]`` through twelve hold
buffers (450 ps) into ``u_tx_collector.tx_amp_next[196]``. The hold repair inserted 5,574
buffers after the clock tree, because the stock tree places the top's pin registers up to
100 ps from the mean arrival that the port budgets count from. The eight shorts sit at
partition pins, seven on the partitions' south edges and one on partition 7's north edge.

Flat timing across both levels (``make check-flat``, these layouts) reads -49.3 ps setup
at SS (1,175 endpoints, the same TX amplitude path), hold -32.2 ps at SS and -43.3 ps at
FF (``tx_in_data[319]`` into ``u_pins.beat_data[319]``), and a core clock spread of 98.6 ps
at SS and 66.5 ps at FF across 172,958 registers, within the 120 ps limit.

M6 under the top's strips (``checks/strip_tracks.py`` on the routed DEF) carries signal
wire on 30.1% of the track length in the north strip and 16.6% in the south strip. On
the partition's DEF, which has no M6 wire, the script stops with an error.

Not run on these layouts: the top's planned clock trunk (tried at the clock tree only,
where it took setup to +0.0 ps and hold to -21.4 ps, but left the pin registers up to
170 ps from their mean, so it was not routed or kept).

The picture of the top in ``runs/kpalime_dm_final.png`` is drawn from this run's GDS by
``flow/scripts/layout_picture.py`` (KLayout, the platform's layer properties, 2,400 pixels
wide). The partition's picture is still the one of flow-1.
