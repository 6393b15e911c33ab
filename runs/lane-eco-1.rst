Threshold ECO on the routed lane
================================

Run lane-eco-1 takes the detail-routed lane of run lane-route-2 through the
threshold ECO stage (``flow/eco.tcl``, before filler placement) and on to
GDS, views and sign-off. It is the lane's routing, tree and placement of
lane-route-2 with 34 cells changed to another threshold flavor of the same
layout. The stage is in the flow for both levels; the top of run top-route-3
was routed before it existed and does not have it.

Cause
-----

Sign-off of lane-route-2 left two timing misses that the flow's repair had
not seen, since it works on estimated wires:

* setup -3.5 ps at SS on 8 feedthrough outputs (``bwd_in[26]`` to
  ``bwd_out[26]`` the worst, 16.4 ps in all), each a BUFx4 beside the input
  port driving the wire across the lane to a BUFx4 beside the output port;
* one pin at 335 ps slew at SS against Liberty's 320 ps
  (``g_bank[0].u_bank/u_bank/place2270/A``, driven by a BUFx2 in LVT).

Fix
---

The stage reads the routed database's own extraction at both corners and
swaps cells between flavors that share one layout, so no cell moves and no
wire changes:

* for each endpoint under 5 ps of setup slack at SS, the slowest LVT or RVT
  cell of its worst path goes to SLVT, one at a time, until the endpoint
  has the margin (the margin covers the gap between the flow's extraction
  and sign-off's);
* a swapped cell goes back if its output then misses 2 ps of hold at FF;
* the driver of each pin over its slew limit at SS goes to SLVT.

The first attempt ran the extraction in the session that writes the
database. Sign-off then failed routing with 10,247 minimum-area and
corner-spacing violations and LVS on four M2 wires missing from the GDS,
with the note that no wire had a patch: ``extract_parasitics`` drops the
router's patches. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``) on the unchanged routed database, and the stage
only reads its SPEF.

The stage's log, run lane-eco-1::

   eco: before, worst setup -3.5 ps, worst hold 9.2 ps
   eco: 34 endpoints under 5 ps of setup slack
   eco: setup bwd_out[26]: bwd_out_26_in_buffer from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL (48.4 ps in the path)
   eco: setup bwd_out[26]: -3.5 to 6.3 ps
   ...
   eco: setup fwd_out[140]: 1.0 to 1.0 ps
   ...
   eco: 33 setup swaps kept of 33
   eco: slew g_bank[0].u_bank/u_bank/place2270/A: 334.9 ps, driver g_bank\[0\].u_bank/u_bank/place2271 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, 313.2 ps
   eco: 1 slew swaps
   eco: after, worst setup 1.0 ps, worst hold 9.2 ps

Every setup swap was a feedthrough BUFx4, one a path. ``fwd_out[140]``
stays at +1.0 ps in the flow's reading, since its path has no LVT or RVT
cell left; the stage says so rather than meeting its margin there.

Figures
-------

Sign-off (``signoff run signoff/mxu_lane.toml``, 3 threads) on lane-eco-1:

==========================================  ==============  ==============
figure                                      lane-route-2    lane-eco-1
==========================================  ==============  ==============
setup WNS at SS, both modes                 -3.5 ps         +1.0 ps
endpoints missing setup                     8 of 652        0
hold WNS at FF                              +9.2 ps         +9.2 ps
worst slew at SS (limit 320 ps)             334.9 ps        313.2 ps
clock-pin slew at TT (limit 60 ps)          64.3 ps         64.3 ps
routing, LVS, DRC                           pass            pass
cells swapped to SLVT                       none            34
==========================================  ==============  ==============

The worst setup path is now ``fwd_in[140]`` to ``fwd_out[140]``, the one
the stage could not swap. The first sign-off run on lane-eco-1 failed slack
and electrical only because their pending rows no longer matched a miss
("nothing fails under the pending row"). With the rows removed, the full run
gives SIGNOFF OPEN: 26 checks passed, among them routing, LVS, DRC,
equivalence, gate-level simulation, crossings, power and IR (0.29% on VDD),
with clocks open on the clock-pin slew and the record open. Sign-off's
figures: setup +1.02 ps, hold +9.16 ps, 39.5 mW, cell area 3,636.5 um2.

Excerpt: ``runs/excerpts/mxu_lane_eco1_signoff.txt``.

Not done
--------

* The clock-pin slew at TT (64.3 ps against 60 ps on five pins of the leaf
  ``clknet_4_7__leaf_u_upreg/store_clk``): its BUFx12 driver is already SLVT
  and the leaf's far sinks sit behind 73 um of M2 and M3 wire, so a swap
  cannot reach it. It needs the tree rebuilt (record Clock balance after the
  tree, lane tree diagnosis).
* The top of run top-route-3 was placed, repaired and routed on the lane's
  views from before this ECO; its sign-off reads the views and GDS from
  after it.
