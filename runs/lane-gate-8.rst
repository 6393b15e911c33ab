Run lane-gate-8
===============

The ECO stage of commit 533a1de with one change (``runs/trials/lane-gate-8.diff``)
on run lane-gate-3's detailed route, in a scratch clone of lane-gate-7, at
7 threads beside a release build. Stopped in its second round.

Change
------

Against run lane-gate-7: a net that only the stage's 300 ps limit names,
on a path with less than 40 ps of setup, is split all the same where its
wire takes at least 60 ps at SS from its driver to the named pin
(``MXU_ECO_SPLIT_WIRE``), since the split takes that wire off the path.
In lane-gate-7 such a net, with 100.7 ps of wire, gave both the 2.0 ps
setup miss and the 15 slews at FF (record lane-gate-7, Cause of the slews
at FF).

ECO stage
---------

Round 1 read the first round of lane-gate-7 (193 setup, 33 slew and 330
hold swaps, 350 delay cells). The wires of the nets that the 300 ps limit
named read 93 to 103 ps at SS, so the rule split every such net, 16 in all
against 14: two more than lane-gate-7, ``u_load_path/u_aligner/net8868``
(58 loads behind 3 buffers) and the aligner gate copies' enable net
``net12515`` (10 loads).

Its detailed route then stopped after two passes (9,092 and 877
violations) on a pin without an access point,
``u_store_collect/g_quarter[0].u_quarter/g_entry[6].data[112]``'s scan
enable, a register that the round did not touch. The stage took that
net's route out and routed again, as commits 019ef74 and a9df31d made it
do. This was the first run to take that path. The second route fell from
9,875 to 774 violations and stayed there through the rest of its 64
passes, each pass then ending at once; the two rounds that take the nets
of the report out and route them again ended at 774 too (eolKeepOut 364 and
shorts 129 of them, most on M2 and M3). Round 2 started on that route, and
the run was stopped there, since its result could not pass sign-off's DRC.

What is left
------------

The wire rule could not be judged: the route failed first. The stop on a
pin without an access point came in a region that the round did not edit,
and the retry after it does not converge, so the retry is the first thing
to mend (the guidance for such stops is to take out the routes of every
net that the report names, or every wire while keeping the guides). The
wire rule stays out of the flow until a run routes clean with it.
