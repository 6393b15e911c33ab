Trial tree-across-1
===================

The top's tree stage and global route of commit 209d8a4 on run
lane-gate-2's placement (the placement of runs lane-gate-3 to lane-gate-7),
in a scratch clone at 2 threads beside other runs. The flow's tree and
route scripts are otherwise those of lane-gate-3. The trial was not routed
in detail: the machine's memory was held by a release build and an ECO
trial.

Cause
-----

In run lane-gate-7 the latest sinks of the top, the broadcast's output
registers at 496.3 ps, stand behind ``clkbuf_3_6_0_clk``. The tree
builder put that buffer's branch point on the east buffer SRAM (156.7 to
190.0 um by 88.7 to 135.5 um), and legalisation moved it to the SRAM's west
edge, at (155.3, 95.7) um, while its seven leaf buffers stand 37 to 63 um
east. Its routed net ran 222 um by the north strip, with 92.8 ps of wire
and 281 ps of slew at SS. On the tree-stage database of lane-gate-3, nine
tree buffers had the line to their loads' centre across one of the two
SRAMs: five on the SRAMs' west edge at x = 155 um, two on the east SRAM's
north edge, one south of the west SRAM and one east of it.

Change
------

After the tree, a tree buffer whose line to its loads' centre crosses a
macro that is not a lane goes to that centre, or to the nearest point
outside the macro that holds it; dummy loads move with it
(``mxu_clock_across_macros``). The balance and the legalisation follow as
before.

Result
------

Nine buffers moved, up to 65.3 um (``clkbuf_3_6_0_clk`` 63.2 um, to its
seven loads).

==========================================  ==============  =============
figure                                      lane-gate-3     this trial
==========================================  ==============  =============
latest tree group before the balance        418.4 ps        422.4 ps
balance, first round: groups, target        349.5 to 475.7  355.2 to 464.1
balance, last round: groups                 441.7 to 493.0  435.8 to 470.9
balance buffers                             999             743
global route: overflow                      0               0
global route: wire length                   681,675 um      666,449 um
global route: setup after repair            +0.04 ps        -0.2 ps
global route: hold after repair             -4.1 ps         -10.2 ps
top registers' clock at global route:       388.5 ps        378.0 ps
latest
top registers' clock at global route: mean  333.9 ps        325.3 ps
lane clock pins at global route             142.9, 148.5    142.9, 148.5
==========================================  ==============  =============

The balance figures are the balance's own, at SS with the route's
parasitics. The clock arrivals at global route were read after the run, in
an OpenROAD session on each global-route database with the route's
parasitics, without the sign-off derate, so they compare with each other
only. Both hold misses are on scan-enable inputs of sequencer registers,
which the flow's SDC leaves free and the ECO stage repairs on the routed
level.

The release build of commit 533a1de, a fresh placement from synthesis,
has the same fault: run read-only on its tree-stage database, the step
would move 8 tree buffers, ``clkbuf_3_6_0_clk`` 55.7 um and
``clkbuf_3_7_0_clk`` 63.8 um to their loads. That build's balance read a
target of 484.6 ps and ended with groups from 454.1 to 517.0 ps, 1,005
balance buffers.

What is left
------------

The top's latest registers come about 10 ps earlier against unchanged lane
pins, and the spread of the balanced groups narrows from 51 to 35 ps, so
on this placement the skew through the hierarchy (97.6 ps on lane-gate-3's
route, 100.5 ps on lane-gate-7's) should fall by about that much. That is
not measured: the change has not been routed, and the release build that
was running beside this trial started before it. On the release build's
placement (trial tree-across-2) the lane pins came earlier with the
target, and the estimated spread grew.
