Run drt-threads-1
=================

Whether the detailed router's result depends on its thread count, so that
a level may route with every core where it runs alone.

The lane's global-route database of run release-2 (commit bb0e540) was
copied to a scratch folder and its detailed-routing stage
(``do-5_2_route``) run again there at 7 threads (``NUM_CORES=7``), niced,
beside release-2's own route of the same database at 8 threads.

======================  ==============  ==============
                        8 threads       7 threads
======================  ==============  ==============
violations after each   9,708; 1,778;   the same
pass                    1,334; 49; 13;
                        12; 12; 0
wire length             206,245 um      206,245 um
elapsed                 52 min 48 s     59 min 41 s
                        (alone)         (niced, beside
                                        other runs)
CPU time                22,407 s        22,551 s
``5_2_route.odb``       sha1 7113cb21   sha1 7113cb21
======================  ==============  ==============

The two databases are the same file. The router's result did not depend on
the count here, so the build may give it more threads without changing the
layout. Only the lane was tried; the top's route is taken to behave the
same, which its next clean build can confirm against a route at 12 threads.

Change
------

``make signoff`` now gives the detailed router 15 threads at both levels
(``DRT_THREADS=15``, passed as ``MXU_DRT_THREADS``), since in that build
each level's route runs alone, and the ECO stage's routes take the same
count. From the CPU time above, the lane's route should take about
25 minutes at 15 threads against 53 at 8.
