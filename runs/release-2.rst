Run release-2
=============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
bb0e540, placed where the locked limits are present, with ``build/`` a
link to an empty folder, started at 15:46 on a new machine (run release-1
was lost with the old one). What the build reads at bb0e540 is as at
533a1de but for comments and the tree settings that are off. Nothing else
ran beside it until its lane was built.

It was stopped at the start of the top's detailed route, at 18:25. At the
pace below the top would have reached its sign-off about two hours after
this work had to be committed, and runs end with the working session, so the top's
route was given to trial tree-across-3 instead, whose global route reads
better on every figure (``runs/tree-across-3.rst``). The run still gives
the lanes of both revisions from a clean build, signed off and through the
release bars, and the time of each stage.

Steps
-----

=========================  ==========  =========================================
step                       time        result
=========================  ==========  =========================================
lane build and views       4,219 s     PASS; its detailed route 52 min 48 s at
                                       8 threads, 9,708 violations after the
                                       first pass and 0 after the eighth
lane sign-off              788 s       SIGNOFF PASS ``mxu_lane-base``, 28 passed
(``--record``)
lane release bars          13 min      SIGNOFF PASS, 29 passed (``record``
                                       compared, 20 of 20)
second revision's lane     1,649 s     PASS (ECO stage on the routed base lane,
                                       at 2 threads beside the top)
its sign-off               about       SIGNOFF PASS ``mxu_lane-eco``, 29 passed,
(``--record``, apart)      10 min      20 cells added
its release bars           11 min      SIGNOFF PASS, 30 passed
top synthesis to           about       PASS
placement                  13 min
top tree stage             39 min      balance target 484.6 ps as in
                                       release-1, 1,005 balance buffers
top global route           14 min      no overflow, 675,566 um; setup -0.7 ps
                                       (``st_data[216]``), hold +10.0 ps after
                                       881 hold buffers
top detailed route         stopped     at its start
=========================  ==========  =========================================

The lane's sign-off figures equal clean-4's and release-1's: setup
+4.5 ps at SS, hold +1.4 ps at FF, cell area 3,683.3 um2, 206,250 um of
wire, power 32.6568 mW against 32.6569 mW in ``runs/signoff.csv``. The
second revision's lane reads setup +2.9 ps, hold +1.4 ps, power
32.6607 mW against 32.6608 mW. The release bars (``signoff run
--release``) passed on both lanes, the first release runs of the project.
The lane's recorded run is the build's own step. The release runs and the
second revision's recorded run ran as commands of their own in the same
clone, the same commands as in ``scripts/release.sh`` and
``scripts/signoff.sh``, since at bb0e540 the build signs the second
revision's lane off only after the top's build.

The top's tree stage and global route repeat release-1's figures to the
tenth of a picosecond (the same target, the same balance buffers, the same
setup and hold after repair), so the build repeats from a clean checkout.

Time
----

From the stage times above and the top's earlier routes, a clean build
takes about 1 h 10 min for the lane, 1 h 10 min for the top to its
detailed route, 2 h 36 min for the top's route at 12 threads (run
top-route-3), about 56 minutes for the top's ECO stage and 10 for its GDS,
then about an hour of sign-off and own checks: over 6 h 30 min, more than
one working session leaves for it. Commit 811b4bd routes each level at 15 threads, since
the router's result does not depend on the count (run drt-threads-1), and
starts each configuration's release bars as soon as it is recorded.
