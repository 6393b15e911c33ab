Top on the 20 um strip with the clock balance
=============================================

Run top-route-2 took the top from synthesis towards GDS at commit a9f4a21,
on the views of the routed lane of run lane-route-2, 8 threads. It is the
first top run with the 20 um north strip, the clock balance and the channel
clean-up of the tree (record Clock balance after the tree). It reached
detailed routing with no global-route overflow and met setup after global
routing. Detailed routing was stopped in its third pass, so the top still
has no GDS and no sign-off run.

Clock tree
----------

The tree step moved six buffers out of the channels and found every clock
gate beside its tree's root. The balance needed seven rounds::

   Clock clk round 1: 118 groups from 529.3 to 668.0 ps, 115 delayed
   ...
   Clock clk round 7: 118 groups from 656.1 to 677.5 ps, 0 delayed

These are the latest arrivals of each group at SS with placement parasitics
and the lanes' latest internal path from their slow view, so the insertion
through the hierarchy stays near 680 ps, over the specification's 595 ps.

Figures
-------

==========================================  ==============  ==============
figure                                      top-strip-1     top-route-2
==========================================  ==============  ==============
setup WNS after the tree's repair, SS       -23.2 ps        +0.1 ps
hold buffers at the tree step               1,431           252
global-route overflow                       199             0
setup WNS after global routing's repair     not run         +0.3 ps
hold buffers after global routing           not run         1,165
detailed-route violations, first pass       not run         32,523
detailed-route violations, second pass      not run         8,221
==========================================  ==============  ==============

The tree step's hold repair stopped 15.6 ps short of its 10 ps margin on
scan-enable pins of the scoreboard (RSZ-0064); the repair after global
routing met the margin everywhere. Global routing's repair also fixed 339
slew and 2 capacitance violations with 476 buffers.

Detailed routing took 47 minutes for its first pass over the top (the lane's
took 14), ending with 32,523 violations against the lane's 12,793, and 50
minutes for the second, which left 8,221. The run was stopped at the start
of the third. Where the violations lie was not read: the router writes its
report only at the end, so the next run should ask for one each iteration
(``-drc_report_iter_step``).

Not done
--------

* Detailed routing past its second pass, GDS, and every sign-off check that
  needs them.
* The flat checks through the hierarchy on the routed top (timing, clock
  tree, slew, power, scan shift, four-state reset).
