Run lane-gate-7
===============

The ECO stage of commit b4289df on run lane-gate-3's detailed route, in a
scratch clone of lane-gate-3 (12 threads for the stage's routes), with
clean-4's routed lane and its views of lane-gate-3.

Change
------

Against run lane-gate-6, only the clock pin buffer of
``u_load_path/u_aligner/align_data[158]``: a BUFx12 half way from the leaf
buffer whose place it takes, in place of a BUFx4 beside the register.

ECO stage
---------

Round 1 did what lane-gate-6's did (193 setup, 33 slew and 330 hold swaps,
14 nets split, 350 delay cells; route of 370 cells and 666 nets clean).
Round 2 read setup -17.3 ps (``dist_data[127]``) and hold +2.1 ps, against
-25.2 and -27.4 ps in lane-gate-6: the register's scan input no longer
misses hold. The aligner's gate copy ``u_cell_12`` took a buffer ahead of
its clock pin again. The round kept 7 setup and 201 hold swaps and put 252
delay cells (602 in both rounds: 502 HB1, 98 HB2, 2 HB3); its route of 255
cells and 364 nets ended clean. The stage took 56 minutes.

Sign-off
--------

The clone's lane: SIGNOFF PASS, 28 passed. The top, ``signoff run
signoff/mxu_top.toml -j 8 --record``: SIGNOFF FAIL.

* slack: setup -2.0 ps at SS, ``u_load_path/u_aligner/align_offset[5]``
  to ``dist_data[127]``, 1 of 18,961 endpoints, which the flow's timing
  read at +4.8 ps after the second round's swaps;
* electrical: 15 pins of the aligner at FF up to 330.9 ps against 320 ps
  (``u_load_path/u_aligner/place10308/A``), which the flow's timing did
  not show over the stage's own 300 ps;
* clocks pass: no register clock pin over 60 ps at TT.

Own checks
----------

The clock tree check reads skew 100.5 ps against 100 ps, insertion
496.3 ps at ``u_broadcast/bcast_data[10]``: ``align_data[158]`` is no
longer the latest sink (lane-gate-6: 118.1 ps, 513.6 ps at that register),
and what is left is the tree's own spread after the ECO's routes
(lane-gate-3: 97.6 ps).

Read after the run at SS, the clock path to ``bcast_data[10]`` passes
four balance buffers (``delaybuf_28`` to ``delaybuf_31``, 85 ps) and then
``clkbuf_3_6_0_clk``, whose net reaches seven leaf buffers 37 to 63 um
east of it over 222 um of route (113 um on M5, 60 on M6, 47 on M4), up to
the north strip at y = 149 um and back: 92.8 ps of wire and 281 ps of
slew at the leaf buffer's input. Below the leaf come one more balance
buffer, the gate copy ``u_broadcast/u_bcast_gate/u_cell_1`` and two
levels of its tree. The earliest sinks are bank 2's SRAM clock pins in
lanes 0 and 1 (395.8 ps), 11 ps before the lanes' first registers. Flat timing fails on the same setup path at
-2.0 ps; idle power reads 11.2% and scan shift passes. The other checks
had not ended when this record was written.

Cause of the slews at FF
------------------------

Read after the run (an OpenROAD session of the flow's own timing on this
run's final database and the flow's final extraction, both corners
loaded): ``u_load_path/u_aligner/place10308/A`` reads 330.9 ps at FF and
304.0 ps at SS there too, the same as sign-off. Both read the kit's NLDM
FF files, so different Liberty files are not the cause (the flow reads its
own fast view of the buffer SRAMs, sign-off the typical one, and neither
drives this net).

The pins hang on one net, ``u_load_path/u_aligner/net10296``: a BUFx10
(``place10309``) drives 81 loads of the aligner's offset distribution,
43.1 fF of pin capacitance at SS and 61.2 fF at FF (the FF views' pins
are heavier), plus 19.9 fF of wire. The wire alone takes 100.7 ps at SS
to ``place10308/A``, and the setup path that fails,
``align_offset[5]`` to ``dist_data[127]``, runs through it. In the
second round the stage swapped ``place10309`` to SLVT for that path, read
312.9 ps at the pin, within Liberty's 320 ps, and left the net whole,
since its driver's path had 4.4 ps of setup (the stage splits such a net
only with 40 ps). After the round's edits and route the pin read 330.9 ps.

So the gap is one of the stage's known estimates after its edits, on a net
whose slew is nearly all wire. The net's slew and the failing path have
one cause, the 100 ps wire, and a split at the loads' centres takes it
off the path. Run lane-gate-8 tries that rule.

What is left
------------

The half-way buffer mends the one register's slew without making it late.
The 15 slews at FF and the setup miss come from one net whose wire takes
100.7 ps, which the stage left whole for its path's small slack (section
above). Its figures
were written to the clone's ``runs/signoff.csv`` and are not committed:
run lane-gate-6 stays the signed-off database, and commit b4289df's ECO
stays in the flow for the release run.
