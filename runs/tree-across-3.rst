Trial tree-across-3
===================

The top's tree stage and global route on the placement of run release-1,
with the step across the buffer SRAMs on (``MXU_CTS_ACROSS_MACROS = 1``)
and the lanes balanced by the middle of their internal clock paths
(``MXU_CTS_BLOCK_LATENCY = middle``, commits 39942be and a946a74),
It follows from trial tree-across-2, where the lower target left the lane
pins earlier. Its first run, in a scratch clone beside release-1's
detailed route, reached the tree stage; its global route was lost with the
machine. It was run again on the placement of run release-2, which is
release-1's (the same build repeats), at 4 threads, and from its global
route on to GDS with the machine to itself (15 router threads).

Tree stage
----------

The tree stage ended with 636 balance buffers, against 632 in
tree-across-2 and 1,005 in release-1 (36 min, against 39 min for
release-2's tree stage on the same placement; the second run repeated the
first's rounds and count).

* A first start stopped in the tree stage: the middle latency raised an
  error for the buffer SRAMs, which have no block view. The next commit
  leaves such a macro at 0, as before, and the trial was started again.
* The trunk read the lanes at 405.1 ps, against 430.8 ps with the latest
  path, a lane view's earliest and latest paths being 178.3 and 229.7 ps.
* The balance's first rounds read as tree-across-2's, but for four more
  buffers kept in the second round (217 against 213).

Read after the tree stage on each tree-stage database, with placement
parasitics and no derate (so the three compare with each other only):

==============================  ==========  ===============  ==============
figure                          release-1   tree-across-2    this trial
==============================  ==========  ===============  ==============
top registers' latest clock     518.6 ps    497.5 ps         497.5 ps
top registers' mean clock       483.4 ps    459.6 ps         459.6 ps
lane clock pins                 258.3 to    235.9 to         258.3 to
                                260.6 ps    238.2 ps         260.6 ps
top's latest less earliest      260.3 ps    261.6 ps         239.2 ps
lane pin
==============================  ==========  ===============  ==============

With both settings the top's registers come 21 ps earlier and the lanes
stay where release-1 has them, so the estimated gap that the skew through
the hierarchy follows is about 21 ps narrower. The global route, the
detailed route and the flat clock check are still to read it; the
tree-stage estimates of earlier trials moved by up to 30 ps at global
route.

Global route
------------

Read on each global-route database with global-route parasitics, at the
slow corner and with no derate (a scratch script: the latest rising edge at
every top register and SRAM clock pin, and at each lane's clock pin). The
lanes' own paths come from their slow view: 178.3 ps to the earliest
sink, 229.7 ps to the latest. The spread is the latest of the top's sinks
and the lanes' latest, less the earliest of the top's sinks and the lanes'
earliest, so it estimates the skew through the hierarchy before the
derate.

=============================  ==============  ==============
figure                         release-2       this trial
                               (settings off)  (both on)
=============================  ==============  ==============
top registers, earliest        444.6 ps        423.6 ps
top registers, latest          521.0 ps        489.0 ps
top registers, mean            473.1 ps        456.6 ps
buffer SRAM clock pins         482.0, 482.3    475.9, 471.1
lane clock pins                253.2 to        255.6 to
                               256.6 ps        256.7 ps
lanes' earliest sink           431.5 ps        433.9 ps
lanes' latest sink             486.3 ps        486.4 ps
spread through the hierarchy   89.5 ps         65.4 ps
overflow                       0               0
wire length                    675,566 um      665,709 um
cells                          53,919          53,062
setup after repair (SS)        -0.7 ps         +0.7 ps
                               (st_data[216])  (u_regs)
hold after repair (FF)         +10.0 ps,       +10.0 ps,
                               881 buffers     840 buffers
=============================  ==============  ==============

Every figure is as good or better with both settings: the spread is
24.1 ps narrower, with 369 fewer balance buffers and 41 fewer hold
buffers, 857 fewer cells, 1.5% less wire and setup met. The latest sink
is now a top register (an aligner register at 489.0 ps) 2.6 ps after the
lanes' latest, and the earliest a store-collect counter at 423.6 ps.
Earlier trials' estimates moved by up to 30 ps between global route and
sign-off, so the detailed route and the flat check decide.

Detailed route
--------------

Routed from that global route with the machine to itself at 15 router
threads: clean after eight passes (26,480, 7,571, 5,911, 333, 8, 1, 1 and
0 violations), in 1 h 25 min with its pin access (18:26 to 19:51). Clean-4's
top took about 2 h 40 min at 12 threads with other runs beside it.

The project's clock check (``make check-clock-tree``, flat, at SS with the
SDC's derates) on that route, before the ECO stage, with a netlist and an
extraction of ``5_2_route.odb`` written by a scratch script and release-2's
routed lane:

::

   clk: 21415 sinks, insertion 477.0 ps at u_lane0/u_bqueue/port_data[41]$_DFF_P_/CLK, skew 61.5 ps from u_regs/counter[1][24]$_SDFFCE_PN0P_/CLK
   ring_clk: 68 sinks, insertion 90.8 ps at u_reset/u_ring_sync/first_stage$_SDFF_PN0_/CLK, skew 5.2 ps from u_ring_node/ring_out_data[11]$_SDFF_PP0_/CLK
   PASS clock_tree: clk insertion 477.0 ps, skew 61.5 ps; ring_clk insertion 90.8 ps, skew 5.2 ps (limits 595 and 100 ps)

The top's own sinks span 415.5 to 474.1 ps, the lanes' 417.5 ps (bank 2's
write clock in lane 2) to 477.0 ps. Against lane-gate-6's 118.1 ps and
lane-gate-3's 97.6 ps, the skew is about 36 ps narrower than the best
routed top so far. Both settings are on in the flow from commit c65370b.

ECO stage and final database
----------------------------

The ECO stage of commit bb0e540 ran on that route at 8 threads in
50 minutes (19:51 to 20:41), and the GDS and final report in 5 more. It
swapped 156 and then 15 cells for setup, split nets, and put in hold
buffers; its own view after the second round read worst setup -1.6 ps and
worst hold +3.0 ps, short of its 5 ps setup margin. The project's own
checks on the final database, with release-2's routed lane:

==========================  =============================================
check                       result
==========================  =============================================
``check-clock-tree``        PASS: skew 60.2 ps, insertion 477.9 ps
                            (limits 100 and 595 ps); ring clock 5.2 ps,
                            90.8 ps
``check-flat-timing``       FAIL: setup -3.6 ps at SS in the functional
                            mode, ``u_load_path/u_aligner/align_offset[3]``
                            to ``dist_data[177]``; hold +5.6 ps at FF;
                            shift mode met (+464.7 / +8.7 ps)
``check-clock-slew``        PASS (no SDC sets a clock-path limit)
``check-slvt``              PASS: 29.1% in all, 31.1% lane, 25.1% top
``check-utilisation``       PASS
==========================  =============================================

The aligner path that misses is the one that the ECO stage swapped ten
cells on to SLVT (``eco: setup ...dist_data[177]``) without closing it.
The skew target, open on every routed top so far, is met on this layout
with 40 ps to spare; the aligner's setup is now what stands between this
tree and a signed-off top.

Sign-off of the trial's top
---------------------------

``signoff run signoff/mxu_top.toml -j 8`` on that final database, with
release-2's lane and its sign-off run beside it, without ``--record``
(excerpt in ``runs/excerpts/mxu_top_tree_across_3_signoff.txt``)::

   SIGNOFF FAIL mxu_top-base (not signed off): 25 passed; failed: drc, lvs, slack, record
   fail setup/func/SS: -0.003641 ns (at least 0), u_load_path/u_aligner/align_offset[3]$_DFF_P_/QN to u_load_path/u_aligner/dist_data[177]$_DFF_P_/D; 1 of 18972 endpoints miss
   fail wire_length_um: 5.6525e+05, recorded as 5.8382e+05 (within 1.17e+04)

* ``slack``: the one aligner endpoint that flat timing also names,
  -3.6 ps at SS; hold +6.2 ps at FF.
* ``record``: this layout has 3.2% less wire than lane-gate-6's recorded
  one (565,250 um against 583,820 um); a trial is not recorded, and a
  release build with this tree records its own figures.
* ``drc`` and ``lvs``: the trial's steps ran ORFS's final report but not
  its GDS merge, so there was no GDS to read. After the merge (``do-gds``),
  ``signoff run signoff/mxu_top.toml --only drc,lvs`` in a folder of its
  own read PASS on both (LVS 7 of 7, DRC 3 of 3 on 126 of the die's 630
  windows).
* Everything else passed, the clock checks among them: power 158.2 mW
  against 159.0 mW for lane-gate-6, cell area 7,622.1 um2 against
  7,710.9 um2.

The routed layout is ``runs/pictures/mxu_top_tree_across_3.png``.

What this trial leaves
~~~~~~~~~~~~~~~~~~~~~~

The tree of both settings meets the skew target with 40 ps to spare where
every earlier routed top missed it or met it by 2.4 ps, and it is now the
flow's. What is left is the aligner's setup, 1.6 ps short in the ECO
stage's own view and 3.6 ps in sign-off's: the ECO stage had already moved
ten cells of that path to SLVT. The next step is to read that path on this
layout (its wire and fanout, as on lane-gate-7) before the release run.
