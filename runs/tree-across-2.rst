Trial tree-across-2
===================

The top's tree stage and global route of the flow of commit 209d8a4 on the
placement of the release build (run release-1, commit 533a1de, a fresh
placement from synthesis), in a scratch clone at 2 threads beside that
build's detailed route. Its release build is the baseline: the same
placement without the step that moves tree buffers across the buffer SRAMs.
Not routed in detail.

Result
------

Nine buffers moved to their loads, ``clkbuf_3_7_0_clk`` 63.8 um and
``clkbuf_3_6_0_clk`` 55.7 um the farthest.

==========================================  ==============  =============
figure                                      release-1       this trial
==========================================  ==============  =============
latest tree group before the balance        436.4 ps        432.7 ps
balance, first round: target                484.6 ps        464.5 ps
balance, last round: groups                 454.1 to 517.0  427.6 to 518.0
balance buffers                             1,005           632
global route: overflow                      0               0
global route: wire length                   675,566 um      664,118 um
global route: setup after repair            -0.7 ps         +0.6 ps
global route: hold after repair             +10.0 ps        +10.0 ps
top registers' clock at global route:       386.9 ps        378.0 ps
latest
top registers' clock at global route: mean  341.2 ps        320.6 ps
lane clock pins at global route             164.5, 170.0    142.9, 148.5
==========================================  ==============  =============

The clock figures at global route were read after the run as in trial
tree-across-1 (route parasitics, no derate), so they compare with each
other only.

Reading
-------

The step takes 9 to 21 ps off the top's own registers and 373 balance
buffers out of the tree, which serves insertion delay and idle power. It
does not narrow the spread through the hierarchy on this placement: the
lane pins come 21.6 ps earlier too, so the estimated gap from the lanes'
pins to the top's latest register grows from 222.4 to 235.1 ps. The
balance delays a lane pin until the lane's latest internal clock path, the
slow view's ``max_clock_tree_path`` (229.7 ps), reaches the target. A
lower target therefore leaves the lanes earlier by as much, and the
lanes' earliest sinks (bank 2's clock pins, near the view's
``min_clock_tree_path`` of 178.3 ps) stay about 50 ps before their latest.
The spread through the hierarchy is the top's latest register less the
lanes' earliest sink, so it follows the lanes' place against the top, which
the balance sets from their latest path alone.

What is left
------------

Balancing the lane pins to the middle of their internal paths, rather than
to the latest, would put the lanes about 25 ps later against the top's
registers. That shifts every path between a lane and the top by as much,
and needs the flat timing and the ECO's port margins to be read again, on a
routed top.
