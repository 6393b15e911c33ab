Trial placement of both levels
==============================

Both levels were synthesized at full size and placed on the designed
floorplan at 1.111 ns (``make lane-place``, ``make top-place`` at commit
40966d1, 8 threads). The lane's outline came from its synthesized area at 52%
utilization, and the top's from the lane outline and a spine wide enough for
the top's cells.

Sizes
-----

=====================  =========  =========================  ============
level                  planned    synthesized (placed)        outline (um)
=====================  =========  =========================  ============
``mxu_lane``           22,000     25,204 (27,528)             56.4 x 150.7
``mxu_top``            16,000     43,826 (50,659)             326.2 x 163.1
all, four lanes        104,000    144,642                     326.2 x 163.1
=====================  =========  =========================  ============

The top is nearly three times its estimate. The aligner alone is 11,400
cells, the load path 6,400, the B broadcast 5,100, and the four store quarter
FIFOs hold 4,096 flip-flops. All of it serves the function, so nothing was cut,
and ``MACS_PER_LANE`` stays at 16. Setting it to 12 would take about 2,700
cells from each lane and still leave the design about 30% over the plan; the
plan's size table is corrected instead.

Timing
------

The lane met timing at placement, with +22.8 ps on its feedthroughs (127 ps of
their 150 ps allowance) and +150 ps register to register. An earlier lane run
had global-route overflow of 293 on the feedthrough nets, which buffering
them reduced to 1.

The top missed by 164 ps. The worst path runs from the dispatch port into the
scoreboard's pending flags with no register in between (excerpt in
``runs/excerpts/mxu_top_place_worst_path.txt``)::

   500.00  500.00 ^ input external delay
    17.41  517.41 ^ disp_uop[2] (in)
   ...
    42.10 1233.09 v u_scoreboard/_5120_/Y (OR4x2_ASAP7_75t_SL)
                 1068.85   data required time
                 -164.32   slack (VIOLATED)

The fix was a dispatch register ahead of decode and the hazard comparison
(commit 632355c), which leaves the dispatch port driving only the
``disp_ready`` register. Run top-place-2 on that RTL gave:

=============================  ===========  ===========
figure                         top-place-1  top-place-2
=============================  ===========  ===========
setup WNS (ps)                 -164.3       -29.7
setup TNS (ps)                 -24,804      -405
hold WNS at FF (ps)            -13.8        -11.7
global-route overflow          458          232
cells after synthesis          43,826       43,055
=============================  ===========  ===========

The worst path is now ``st_ready`` through the store collect's beat logic to
the enable of the ``STORE_BEATS`` counter, 583 ps of port budget plus 506 ps
of logic (excerpt in ``runs/excerpts/mxu_top_place2_worst_path.txt``). It is
within the trial netlist's bound of -55 ps and is left for the clock tree
stage, where a register on the counter's event input removes it. The
crossings between ``clk`` and ``ring_clk`` meet their 1.111 ns bound with
515 ps to spare.

Congestion
----------

The top's 458 overflows at placement (232 in top-place-2, mostly on M2 and
M3) sit in the channel between lanes 2 and 3 and at lane 1's north-east
corner. The likely cause is the tie cells for the outer lanes' unused
``fwd_in`` and ``bwd_in``, which must fit in the blocked channels. This was
not confirmed.

Not run
-------

Clock tree, routing, scan stitching, power and DRC. The SLVT share at
placement was 30.1% in the lane and 17.3% at the top.
