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
(lane-gate-3: 97.6 ps). Flat timing fails on the same setup path at
-2.0 ps; idle power reads 11.2% and scan shift passes. The other checks
had not ended when this record was written.

What is left
------------

The half-way buffer mends the one register's slew without making it late.
The ECO's timing at FF reads slews under sign-off's (15 pins over 320 ps
that the stage's 300 ps did not name), and a second round's swaps can end
a few ps short of sign-off on the aligner's distribution paths. Its figures
were written to the clone's ``runs/signoff.csv`` and are not committed:
run lane-gate-6 stays the signed-off database, and commit b4289df's ECO
stays in the flow for the release run.
