Run lane-gate-6
===============

The ECO stage of commit 2770011 on run lane-gate-3's detailed route, in a
scratch clone of lane-gate-3 (12 threads for the stage's routes). The lane
is clean-4's routed lane with the views of lane-gate-3. The base top signs
off here for the first time with the lane clock gates.

Change
------

Against run lane-gate-5: a net that only the stage's 300 ps limit names is
split only where its driver has 40 ps of setup slack (57 such pins were
left), a single split buffer stands half way from its driver, and a gate
enable still short in the second round gets a buffer ahead of its clock
pin where every register below it keeps its margins.

ECO stage
---------

Round 1 read setup -87.2 ps and hold -14.4 ps in the flow's timing. The
load path's buffer gate copies took 3 and 2 balance buffers ahead (67.1
and 46.1 ps). The round kept 193 setup, 33 slew and 330 hold swaps, split
14 nets (lane 1's B bundle bit 6 behind one buffer at the lane's pin),
buffered ``align_data[158]``'s clock pin from the net ahead of its leaf
buffer, and put 350 delay cells before hold endpoints. Its route of 370
cells and 666 nets ended clean.

Round 2 read setup -25.2 ps (``u_load_path/u_aligner/dist_data[127]``) and
hold -27.4 ps (``align_data[158]``'s scan input): the clock pin buffer, a
BUFx4 beside a register 38 um from the tree, had made that register late.
The aligner's gate copy ``u_cell_12``, which has no balance buffer below it,
took a buffer ahead of its clock pin (enable -5.2 to 13.8 ps in the flow's
timing). The round kept 35 setup and 128 hold swaps, split 4 nets and put
146 delay cells; its route of 151 cells and 225 nets ended clean. Of the
496 delay cells of both rounds, 409 are HB1, 84 HB2 and 3 HB3. The stage
took 56 minutes beside other runs.

Sign-off
--------

The clone's lane, ``signoff run signoff/mxu_lane.toml --record``: SIGNOFF
PASS, 28 passed (setup +4.5 ps, hold +1.4 ps).

The top, ``signoff run signoff/mxu_top.toml -j 8 --record``: SIGNOFF PASS,
29 passed (``runs/excerpts/mxu_top_lane_gate6_signoff.txt``). Setup +4.3 ps
at SS, hold +5.4 ps at FF; no pin over the slew limit; no register clock pin
over 60 ps at TT; levels pass on the lane's run; DRC, LVS, equivalence,
gate-level runs, IR, power and mutants pass. Power at the workload is
159.0 mW, with each lane counted at the 32.66 mW of its own run. Its
figures are in ``runs/signoff.csv``.

Own checks
----------

======================  =======  ==========================================
check                   result   figure
======================  =======  ==========================================
idle power              pass     11.1% (7.582 of 67.998 mW)
clock tree              fail     skew 118.1 ps (limit 100), insertion
                                 513.6 ps at ``align_data[158]``, behind
                                 its clock pin buffer; earliest lane 1's
                                 bank 2 write clock at 395.5 ps
flat timing             pass     setup +2.5 ps at SS, hold +2.3 ps at FF,
                                 functional mode; shift met
scan shift              pass     4 lane chains, 28 top chains
four-state reset        pass     53 control output bits
SLVT share              pass     29.0%
utilisation             pass     lane 51.5%, top 34.6%
======================  =======  ==========================================

Second revision
---------------

In the same clone, the second revision's lane (``make lane-eco`` on the
clone's base lane) read SIGNOFF PASS, 29 passed, with 20 cells added, and
the second revision's top (the base top's layout merged around the new
lane) SIGNOFF PASS, 30 passed; both with ``--record``. Its own checks
(``make CHECK REV=eco``, each run in the clone after the session that
started them had ended):

======================  =======  ==========================================
check                   result   figure
======================  =======  ==========================================
idle power              pass     11.2% (7.582 of 67.927 mW)
clock tree              fail     skew 117.0 ps (limit 100), insertion
                                 513.6 ps at ``align_data[158]``, as in
                                 the base
flat timing             pass     setup +2.5 ps at SS, hold +2.3 ps at FF,
                                 functional mode; shift met
scan shift              pass     4 lane chains of 806 to 807 flops, 28 top
                                 chains of 68 to 807
four-state reset        pass     53 control output bits
SLVT share              pass     29.1%
utilisation             pass     lane 51.6%, top 34.6%
lane clock watch        pass     both revisions, every run
======================  =======  ==========================================

What is left
------------

The clock tree's skew: the one register ``align_data[158]`` ends 18 ps
after the 495 ps that the limit allows, behind the buffer that mends its
clock pin's slew. Without that buffer (run lane-gate-3) it ended at
493.1 ps but failed sign-off's 60 ps on its clock pin. The register stands
38 um from its gate copy and its leaf wire detours about 30 um round the
aligner. Commit b4289df puts the buffer, a BUFx12, half way from the leaf
buffer, so that each half of the wire has a tree buffer ahead of it. The
lasting fix is at the tree stage: a gate copy whose registers stand that
far apart.
