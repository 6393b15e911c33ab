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
