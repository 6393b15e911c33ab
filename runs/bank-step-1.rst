Trial bank-step-1
=================

The lane's tree stage and global route with a finer balance step for the
banks' clock pins (``runs/trials/bank-step-1.diff``), on the placement of
the release build's lane (commit 533a1de, the same lane as run clean-4), in
a scratch clone at 3 threads beside other runs. It stopped at global
route.

Cause
-----

Through the hierarchy, the earliest sinks of the block are bank 2's clock
pins in every lane: 395.5 ps at SS in run lane-gate-6's flat clock check,
against 407 ps for the lanes' first registers and 422 to 441 ps for the
other banks. Read in a session of the lane alone (routed lane, its own
extraction, SS), bank 2's write clock arrives at 238.3 ps and bank 0's at
283.5 ps: bank 0's leaf buffer drives a balance buffer (BUFx12, 39.9 ps
into the pins' 50 fF) and bank 2's drives the pins directly. At global
route the gap was already 27 to 31 ps (bank 2 191.5 ps, the others 218.2
to 222.2 ps in that session's terms). The balance had put a BUFx12 at
bank 2's pins too, but it took the group past the target (the last round's
groups ran from 273.7 to 296.3 ps, target 296.3 ps, tolerance 12 ps), so
it came out again and the group was left early: the one step available,
about 36 ps into 50 fF, is three times the tolerance.

Change
------

Where a buffer at a macro's clock pins overshoots, the next round tries a
BUFx4 ahead of that macro's own leaf buffer, which drives only the leaf's
input (about 18 ps), before the group is left as it is.

Result
------

The step worked as meant: bank 2's leaf buffer is driven by the new BUFx4
(``clkbal_2_133205``, placed beside the leaf), and the balance kept 142
buffers against 139. The lane's global route then failed with an
overflow of 3 (one on M5, two on M6) at (45.0, 43.9) and (39.3, 48.5) um,
over bank 1, away from the new buffer, with 256,503 um of wire against
251,934 um. The release build's lane, from the same placement, routes
globally with no overflow.

What is left
------------

The lane's global route has no margin on M5 and M6 over the banks: three
more balance buffers moved the route enough to overflow there. The finer
step stays out of the flow until the lane has that margin. Bank 2's early
clock is worth about 11 ps of the skew through the hierarchy, the gap to
the lanes' first registers.
