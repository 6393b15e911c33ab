Clock balance after the tree
============================

The first routed pass left the registers of one lane 94 ps apart and the
whole hierarchy 198 ps apart, against the specification's 100 ps of skew. We
traced where the spread came from on the routed lane of run lane-route-1 and
on the placed top of run top-strip-1, changed the clock tree stage, and
rebuilt the lane from its tree onwards (run lane-route-2, commit 804a2b1).

Cause
-----

The tree builder puts every clock gate and every macro clock pin on one
"macro" tree and the ungated registers on another. It balances the two trees
against each other but treats each clock gate as a plain sink, so the gated
trees below them end wherever their depth takes them. In the lane the 40 gate
clock pins arrived between 155 and 227 ps at SS, and the registers behind them
between 264 and 334 ps. The bank clock pins were delayed to the register tree
by a chain of six BUFx12 and came 40 ps after the registers::

   g_bank[0].u_bank/u_bank/u_macro/wclk    fakeregfile_128x64    356.9
    <- delaybuf_28_clk/Y                                          328.8 fanout 4
   ...
    <- delaybuf_23_clk/Y                                          208.6 fanout 2
    <- clkbuf_leaf_6_clk/Y                                        185.6 fanout 3

At the top the same happens with 62 gates, and each lane's clock pin is a
sink whose internal latency (240 to 297 ps in the lane's slow view) the
builder adds. The top's worst setup path after the tree, from ``ld_valid``
into the enable of the load path's port gate, had a further cause: that gate
stood 32 um from the root buffer of its own tree, and its single-strength
output lost 118 ps on the wire.

Fix
---

* The bank clock pins are taken off the clock before the tree
  (``MXU_CTS_DETACH``) and joined to the nearest leaf net of the ungated
  register tree after it.
* After the tree, every clock gate, every leaf net of the ungated tree and
  every block clock pin is a group. Each group that ends more than 12 ps
  before the latest one is delayed by one buffer a round until none does
  (``flow/clock_balance.tcl``). The target stays at the latest group before
  balancing, since each inserted buffer also changes the load upstream. A
  first version that moved the target every round climbed by 11 to 32 ps a
  round and never stopped.
* At the top only, clock gates move beside their tree's root buffer, and
  tree buffers that legalisation put into a channel between lanes move out
  of it (``flow/mxu_top/clock_gates.tcl``, ``flow/mxu_top/clock_spine.tcl``).

Figures
-------

The lane figures are arrivals at SS from the clock port, with the port's
driving cell, read by sta on each database. The "placed" rows ran the tree
stage on the placed lane of lane-route-1, with placement parasitics. The
routed rows read the extracted SPEF.

=====================================  ==================  ==================
lane                                   before              after
=====================================  ==================  ==================
group latest arrivals, placed          180 to 332 ps       317 to 339 ps
hold buffers after the tree, placed    1,043 (new netlist)  823
registers and banks, routed            264 to 358 ps       305 to 355 ps
balance buffers added                  none                153 (130 BUFx4, 23 BUFx12)
=====================================  ==================  ==================

The 1,043 hold buffers come from the lane's rebuilt netlist without the
balance, so that comparison mixes two placements. After routing, the bank
clock pins still spread over 45 ps (310 to 355 ps), since each is joined to
a different leaf; the registers alone lie within 305 to 348 ps.

The top figures come from three trials of the tree stage and global routing
on the placed top of top-strip-1, with the views of lane-route-1, 4 threads:
cts-top-1 with the balance alone, cts-top-2 with the clock gates moved as
well, and cts-top-3 with the channel clean-up in its final form.

===========================  ===========  ===========  ===========  ===========
top                          top-strip-1  cts-top-1    cts-top-2    cts-top-3
===========================  ===========  ===========  ===========  ===========
group latest arrivals        545 to 669   657 to 678   657 to 678   657 to 678
worst setup after repair     -23.2 ps     -18.4 ps     -6.5 ps      -6.5 ps
hold buffers                 1,431        1,291        1,476        not read
global-route overflow        199          not run      198          0
===========================  ===========  ===========  ===========  ===========

All 198 overflowed edges of cts-top-2 were on two clock nets,
``clknet_leaf_16_clk`` and ``clknet_1_0_0_clk``. Their leaf buffer stood in
the channel between lanes 0 and 1 and drove both lane 0's clock pin in the
north strip and a delay chain in the spine, so both nets crossed lane 1,
where the top has no horizontal track::

   violation type: Horizontal congestion
     srcs: net:clknet_leaf_16_clk
     comment: capacity:0 usage:1 overflow:1
     bbox = (82.0800, 101.4600) - (82.6500, 102.0300) on Layer -

The hold repair of cts-top-3 printed a buffer count that restarted during
the run, so the table leaves it out. It also left one scan
path into ``u_load_path/u_aligner/dist_valid`` 10.2 ps short of its 10 ps
hold margin, so about -0.2 ps at FF before routing.

Open
----

* Insertion delay grows with the balance: the top's groups now end near
  670 ps at placement, over the specification's 595 ps. The three gated
  trees of the aligner and the load port (508 to 530 registers each) spread
  over about 100 ps inside themselves, so the top cannot be balanced below
  that by delaying whole groups.
* The lane's tree is 305 to 355 ps from its port, against the plan's 250 ps.

ECO trial on the routed lane
----------------------------

A trial ECO round on the database of lane-route-2, outside the flow, looked
at the lane's three misses. Its timing was read in sta with the extracted
wires of lane-route-2 and matched sign-off's figures before the edits.

* The bwd and fwd feedthrough buffers with less than 2 ps of slack (14
  cells) went from BUFx4 LVT to BUFx4 SLVT, which shares the layout, so no
  wire changes. The worst output setup went from -3.5 to +1.0 ps.
* The slew driver of ``place2270`` went from BUFx2 LVT to SLVT, giving
  313 ps against 320 ps, again without a wire change. The lane's SLVT
  cells rose by 15 to 9,089 of 27,196 (33.4%).
* The five clock pins at 64.3 ps hang on one leaf of the store gate's tree,
  whose 73 um of M2 and M3 wire detours south and back for a 45 um box; the
  driver's own output slew is 11 ps. Splitting the leaf needed detailed
  routing, which stopped first on a pin without an access point (DRT-1231)
  on an untouched net and, after that net's wire was destroyed too, still
  had 517 violations after two iterations (81 minutes). It was stopped, so
  the clock slew after the ECO is not measured.

The two threshold swaps can be a scripted stage on the routed lane with a
new GDS only. The clock leaf needs another fix or a routing run that touches
only its nets.

The two swaps became the flow's threshold ECO stage (record Threshold ECO
on the routed lane, run lane-eco-1).

Lane tree diagnosis
-------------------

The lane's clock arrivals were read in OpenSTA at SS on the routed lane
(the clock tree of lane-route-2, in the database of the first lane-eco-1
attempt, whose ECO touched no clock cell), with its extraction and the
functional SDC: late rise, with the SDC's derate and port driver, from the
``clk`` port to all 3,223 register clock pins and the 8 bank clock pins.

* Registers arrive at 304.6 to 348.2 ps (mean 321.5), the bank pins at
  310.1 to 355.1 ps; 50.5 ps of skew in all.
* The latest sink, ``g_bank[2]`` read clock: 40.1 ps of port wire, three
  BUFx12 levels (94.2 ps), then seven balance buffers (192.7 ps). The
  attach step hung the bank pins on leaves that drive clock gates (141 to
  160 ps), since it counts a clock gate as a register, and the balance
  then added 4 to 7 BUFx4 in front of each bank pin, 43 in all.
* Every group got some balance buffers: gates and leaves 1 to 3 (24 to
  78 ps). The tree's 616 buffers (448 CTS BUFx12, 15 CTS delay buffers,
  153 balance buffers) make 73% of the mean latency.
* Spread inside a group is 0.1 to 20.4 ps; the store gate's tree is the
  widest, with a 21 ps leaf-wire detour.
* Swapping the RTL's ICGx1 from RVT to SLVT (same layout) moved the
  registers from 304.6-348.2 to 293.6-336.5 ps in sta.

Estimated from those delays, not yet run: attaching the bank pins to
register leaves by arrival and giving the balance a tolerance (groups
already within it left alone) would put the registers near 254 to 295 ps;
SLVT clock gates, fewer gate-tree levels (the tree builder clusters at most
four gate pins) and a root buffer at the port would each take 10 to 25 ps
more. The plan's 250 ps needs most of them, and each means the lane's tree,
routing and views are rebuilt, and then the top.

Lane tree trial clk-1
---------------------

A trial outside the flow took the estimates above to a routed lane, on a
clone of commit c123f80 with its own build folder at 4 threads. Its flow
changes are kept in ``runs/trials/lane-clock-1.diff``; they are not in the
flow.

* Bank pins: each bank gets a BUFx16f leaf of its own beside its clock
  pins, driven from the nearest net one level above the register leaves,
  and both pins of a bank form one group. Clock gates no longer count as
  registers. Only 89 registers sit on the lane's ungated tree, 26 to 157 um
  from the banks, which is why the old attach step found only early leaves.
* Balance: a balance buffer that takes its group past the target is taken
  out again; 29 balance buffers against 140.
* Clock gates swapped to ``ICGx1_ASAP7_75t_SL`` (same layout) before the
  tree: groups 15 to 20 ps earlier; the lane's SLVT share 30.5%.
* Tried at the tree stage on the same placement and not kept:
  ``CTS_CLUSTER_DIAMETER`` 25, 35 and 100 (the same tree each time),
  ``CTS_CLUSTER_SIZE`` 40, level balancing, gates moved beside their tree
  roots and a BUFx24 bank leaf (all within 2 ps), macro clustering of 10
  and 20 (287 and 322 ps, worse), a root buffer at the port (later).

Arrivals at SS, late rise, from the ``clk`` port to the 3,223 register and
8 bank clock pins, in OpenSTA with one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - trial clk-1
   * - tree stage, placement parasitics
     - 293.2 to 320.9 ps, skew 27.8
     - 241.7 to 275.1 ps, skew 33.4
   * - routed, extracted
     - 304.6 to 355.1 ps, skew 50.5 (lane-route-2)
     - 262.1 to 330.4 ps, skew 68.3, mean 284.2
   * - bank pins, routed
     - 310.1 to 355.1 ps
     - 280.9 to 305.8 ps
   * - clock buffers (tree, delay, balance, bank leaf)
     - 452, 17, 140 (tree-stage trial)
     - 452, 14, 29, 4
   * - register clock pins over 60 ps at TT
     - 5, worst 64.3 ps (lane-eco-1)
     - 10, worst 108.0 ps
   * - sign-off setup at SS / hold at FF
     - +1.0 / +9.2 ps (lane-eco-1)
     - +5.06 / -0.08 ps (2 endpoints)

Insertion fell by 18 to 42 ps, but neither target is met, and skew and
clock slew got worse. Both come from routing detours of a few clock nets
in the load port: the net feeding its skid gates has a 34 um box and
103 um of wire (73.5 ps at the gates' clock pins at TT); one skid leaf
spans 77 um for 10 registers with 122 um of wire (the 323 to 330 ps sinks,
108 ps of slew); bank 2's new leaf buffer lengthened its parent net from
46 to 111 um. The port net itself routed to 101.8 um, so the port's driver
takes 48 ps to the root at 92 ps of slew. Every gated path has three tree
levels, the gate and three more. The routed trial also had 32 data pins
over 320 ps at FF (a BUFx10 in the b queue driving 108 pins). Only slack,
clocks and electrical of the sign-off command were run on it.

The next step is the routing of those few clock nets (non-default rules
and guides, or placing the load port's skid registers together), not the
tree builder's settings. The scan shift and idle power checks load a model
of ``ICGx1_ASAP7_75t_R`` only; an SLVT clock gate needs its model too.
