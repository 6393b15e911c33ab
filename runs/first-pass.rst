First routed pass
=================

Both levels were taken from the trial netlist to routed databases and GDS with
scan and clock trees, and the sign-off command was run on the result. The lane
ran at commit b323ea3 (run lane-route-1, 8 threads), the top on that lane's
views at commit 4ea2522 (run top-route-1, 8 threads).

Lane
----

Three attempts were needed to reach GDS.

The first stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (1098).
    PHY_EDGE_ROW_0_Right_0
    TAP_TAPCELL_ROW_0_2169
   [ERROR DPL-0033] detailed placement checks failed.

Every failing endcap and tap stood inside the pin channel's density blockage,
and the check passed on the same database once the blockage was removed. The
blockages steer global placement only, so ``flow/pre_detail_place.tcl`` now
removes them ahead of detailed placement at both levels.

The second stopped in global routing with seven single overflows at 39%
average use::

   Total           914496        358390           39.19%             3 /  0 /  7
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 21%
   [ERROR GRT-0116] Global routing finished with congestion.

They were scattered (feedthrough nets at the north and south ends of the pin
channel, one near the write steering), not a crowded region, so the layer
adjustment was lowered to 0.20 before global routing. The third run routed
with no overflow, and detailed routing ended with no violation after six
iterations (13,167 after the first).

========================  ================  ======================================
figure                    lane-route-1      note
========================  ================  ======================================
setup WNS, SS             +25.6 ps          sign-off, all modes and corners
hold WNS, FF              +4.4 ps           sign-off
DRC                       0                 sign-off deck on 36 of 96 windows
cells placed              27,688            25,202 after synthesis
utilisation               58.6%             sign-off's figure, cells over free core
clock latency             284 ps            sign-off's mean at the registers, SS
clock skew                67 ps             sign-off
clock tree path           200 to 299 ps     the slow timing view, from the pin
SLVT share                32.3%             own check
========================  ================  ======================================

The worst setup path is ``rst_n`` into a clock gate's enable (excerpt in
``runs/excerpts/mxu_lane_route1_worst_setup.txt``). The sign-off verdicts
are in ``runs/excerpts/mxu_lane_route1_signoff.txt``. Every check marked
FAIL there failed only on its stale pending row, which the pending list no
longer has. Four checks stay open:

* ``parasitics``: 1,344 nets had no extracted parasitics. They are the
  feedthrough nets, whose buffers were named after their port with its
  brackets (``fwd_out[12]_in_buffer``), which the extracted file did not
  match. The buffers are now named without brackets (``fwd_out_12_in_buffer``).
* ``power`` and ``ir`` stopped on the same names.
* The sign-off slack above therefore leaves out the wires of those nets. The
  project's flat timing script, reading the flow's own extraction of the
  lane, gave -5.4 ps setup at SS for the lane alone (a feedthrough path),
  so the lane's setup is not closed either.
* ``electrical``: 12 pins over the 320 ps slew limit at SS after extraction
  (worst 405 ps, a bank's write data buffer). Repair now aims 20% under the
  limit (``SLEW_MARGIN``).

The gate-level bench runs from random starts failed on an early ring packet.
The bench judged the ring node's slots from cycle 20, before the node's own
reset had acted (three ``ring_clk`` edges). The bench now waits for that, and
the 24 gate-level runs of the lane pass.

The lane's clock tree misses the plan's budget. Insertion is 284 ps at the
registers against 250 ps, and the registers spread over 67 ps against 40 ps.
The tree runs from the pin through three levels of BUFx12 to the 40 clock
gates, and two or three levels below each gate, with delay buffers that
balance the gated branches against the 89 ungated registers. A buffer at the
clock pin, tried in a scratch session at clock tree synthesis, made the tree
125 ps slower and was dropped, for a reason not found yet. Building the
gated branches from taps of one trunk is the next step.

Not run on this lane: the project's scan shift, reset and power checks, which
need the routed top as well.

Top
---

The top took four trial runs on the placed lane's views (run top-trial, 4
threads) before the run on the routed lane's views (top-route-1).

* Detailed placement failed on 93 tie cells of lane 3's unused inputs
  (``DPL-0036``). They stood in the 1.4 um strip east of lane 3, where the
  rows were cut away. The floorplan rounded the east lanes' positions up to
  the grid, which narrowed that margin. The east lanes are now placed from
  the east edge, and the margin is 2.4 um.
* Detailed placement then failed on five ``BUFx16f`` wire buffers over lane 3.
  Global placement had put load port registers in the same east strip, and
  repair buffered their long wires to the spine across the lane. Placement
  blockages now cover the margins west, east and south of the lanes, so that
  the top's cells stay in the spine and the north strip.
* Timing repair after the tree started at -1516 ps on the scan enable of the
  ring domain's flops. The enable's ``clk``-side budget was timed into the
  ring domain under the crossing bound. In the flow only, the enable is no
  longer timed across the two clocks. The shift mode's sign-off SDC keeps the
  bound, since a false path there leaves the crossing unbounded.

Run top-route-1 placed the top at -92 ps (ideal clocks). After the tree and
repair the worst setup slack was -29.2 ps, on clock gate enables in the
aligner, and hold repair inserted 4,078 buffers. The tree builder put the four
lanes and the clock gates on one tree and the 402 ungated registers on
another, then delayed the register tree with buffers to match the lanes'
internal latency, so the top's registers arrive 316 to 714 ps after the
``clk`` port.

Global routing did not converge::

   3284 congested edges: 3060 horizontal, 224 vertical   (after 25 rounds)
   6377 congested edges                                   (after 75 rounds)

Almost every overflow lies in the north strip and the top rows of the spine,
beside the inner edges of lanes 1 and 2 (``runs/excerpts/mxu_top_route1_congestion.txt``).
The nets are the sequencer's, the load path's, the B broadcast's and the
scoreboard's. Over a lane the top routes only on M7, which runs north and
south, so every east-west wire of the spine's logic that spread into the
strip must share the strip's 10 um. The run was stopped after 75 rounds and
restarted from the tree with the overflow kept and detailed routing bounded,
so that the pass reaches a dirty GDS. It had not reached detailed routing at
this record's commit.

The north end needs more east-west capacity. Run top-strip-1 (commit bd197e3 with the strip changed) took the same
netlist and lane views to global routing with a north strip of 20 um in
place of 10 (``NORTH_STRIP`` in the floorplan generator). With the 2:1 die
the spine widens by twice as much, from 84.0 to 104.3 um, and the die grows
from 53,190 to 59,964 um2.

=============================  ===============  ===============
figure                         top-route-1      top-strip-1
=============================  ===============  ===============
north strip                    10 um            20 um
setup WNS at placement         -92.2 ps         +2.5 ps
setup WNS after the tree       -29.2 ps         -23.2 ps (1 endpoint)
hold buffers after the tree    4,078            1,431
global-route overflow          6,377, rising    199 on M4, at most 1 an edge
=============================  ===============  ===============

The floorplan now has the 20 um strip. Detailed routing of top-strip-1 did
not run in this session.

Figures with the top at its tree stage and the routed lane, from the
project's own checks (top wires estimated):

========================  ==================  ==========================
check                     figure              limit
========================  ==================  ==========================
clock insertion, flat     662 ps              595 ps
clock skew, flat          198 ps              100 ps
flat setup, SS, func      -62.4 ps            0 (``st_data`` outputs)
flat hold, SS / FF        -25.6 / -14.8 ps    0
idle-to-full power        13.8%               15%
SLVT share, all           29.1%               35%
========================  ==================  ==========================

The shift mode's flat setup is -4016 ps, on the scan enable's ``clk``-side
budget into the ring domain's flops under the 1,111 ps crossing bound. It is
left for the next pass with the mode's constraints.
