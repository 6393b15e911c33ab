Runs
====

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ps. Placement runs use ideal clocks and
placement parasitics, and paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-place-1
     - 40966d1
     - global placement
     - +22.8
     - 0
     - +4.1
     - 1
     - not routed
     - 8,493 die, 3,149 cells after synthesis
     - :doc:`trial-placement`
   * - top-place-1
     - 40966d1
     - global placement
     - -164.3
     - -24,804
     - -13.8
     - 458
     - not routed
     - 53,190 die, 5,931 cells after synthesis
     - :doc:`trial-placement`
   * - top-place-2
     - 632355c
     - global placement
     - -29.7
     - -405
     - -11.7
     - 232
     - not routed
     - 53,190 die, 43,055 cells after synthesis
     - :doc:`trial-placement`
   * - lane-route-1
     - b323ea3
     - GDS, sign-off
     - +25.6
     - 0
     - +4.4
     - 0
     - 0
     - 8,494 die, 27,688 cells placed
     - :doc:`first-pass`
   * - top-route-1
     - 4ea2522
     - global route, stopped
     - -29.2 after the tree
     - not read
     - repaired, 4,078 buffers
     - 6,377 edges
     - not routed
     - 53,190 die
     - :doc:`first-pass`
   * - top-strip-1
     - bd197e3 with a 20 um strip
     - global route
     - -23.2 after the tree
     - not read
     - repaired, 1,431 buffers
     - 199
     - not routed
     - 59,964 die
     - :doc:`first-pass`
   * - lane-route-2
     - 804a2b1
     - GDS, sign-off
     - -3.5 (bwd feedthrough output), +53.9 inside
     - -16
     - +9.2
     - 0
     - 0
     - 8,494 die, 58% utilisation
     - :doc:`clock-balance`
   * - top-route-2
     - a9f4a21
     - detailed route, stopped
     - +0.3 after global routing
     - 0
     - repaired, 1,417 buffers
     - 0
     - 8,221 after the second pass
     - 59,964 die
     - :doc:`top-route-2`
   * - lane-eco-1
     - e9031cb
     - GDS, sign-off
     - +1.0 (fwd feedthrough output)
     - 0
     - +9.2
     - 0
     - 0
     - 8,494 die, 34 cells swapped to SLVT
     - :doc:`lane-eco-1`
   * - top-route-3
     - 49f6980
     - GDS, sign-off (stopped)
     - -111.6 (aligner, flow's final report)
     - -5,337
     - -1.1 (scan paths)
     - 0
     - 0 after detailed routing
     - 59,964 die
     - :doc:`top-route-3`
   * - top-route-3-eco
     - e9031cb, up to 3,000 swaps
     - GDS, sign-off (cut off)
     - setup met at sign-off; -5.7 in the flow's final report
     - -77.7 (flow)
     - -1.1 (scan paths)
     - 0
     - sign-off's drc not reached
     - 59,964 die, 117 cells swapped to SLVT
     - :doc:`top-route-3`
   * - lane clean-1
     - 6709c2a
     - GDS, sign-off
     - +2.0
     - 0
     - -3.6 (2 input paths)
     - 0
     - 0
     - 8,494 die, 58% utilisation
     - :doc:`clean-1`
   * - top clean-1
     - 6709c2a
     - GDS, sign-off, own checks
     - -47.9 (clock gate enable)
     - -384.7 (flow)
     - -11.8 (4 inputs)
     - 0
     - 0
     - 59,963 die
     - :doc:`clean-1`
   * - lane clean-2
     - 7e67a88
     - GDS, sign-off
     - +2.0
     - 0
     - -1.2 (1 input path)
     - 0
     - 0
     - 8,494 die, 2 hold swaps
     - :doc:`clean-2`
   * - top clean-2
     - 7e67a88
     - GDS, sign-off, own checks
     - -8.8 (clock gate enable)
     - -76.0 (flow)
     - met
     - 0
     - 0
     - 59,963 die, denser M7 to M9 grid
     - :doc:`clean-2`
   * - lane eco2-1
     - 9defd37
     - second revision's ECO, GDS, views, sign-off
     - -271.7 (load grant to clock gate enables)
     - -15,820 (274)
     - -1.1 (1 input path)
     - 0
     - 355 router, 9 shorts at the change
     - 8,494 die, 19 cells added, 8 removed
     - :doc:`lane-eco2-1`
   * - lane clk-2 (trial)
     - d44ef56 without balance below gates
     - GDS
     - not read by sign-off
     - not read
     - not read
     - 0
     - 0
     - 8,494 die, 117 clock gates
     - :doc:`clock-structure`
   * - lane clean-3, first attempt
     - e31464d
     - global route
     - not read
     - not read
     - not read
     - 13
     - not routed
     - 8,494 die
     - :doc:`clean-3`
   * - lane clean-3, second attempt
     - 009f951
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 1,137 after 5 passes
     - 8,494 die, wide clock wires
     - :doc:`clock-structure`
   * - lane clean-3
     - 14677e8
     - GDS, sign-off
     - +1.3
     - 0
     - -6.3 (89 input paths)
     - 0
     - 0
     - 8,494 die, 191 hold swaps
     - :doc:`clean-3`
   * - top top-4 (trial, lane of clk-2)
     - 14677e8
     - global route
     - -65.7 (st_data)
     - not read
     - -76.0 (scan input)
     - 0
     - not routed
     - 59,979 die, 304 clock gates
     - :doc:`clock-structure`
   * - top top-5 (trial, lane of clean-3)
     - 44202a6
     - tree stage, stopped three times
     - not read
     - not read
     - not read
     - congested incremental route (EST-0005, GRT-0183)
     - not routed
     - 59,979 die
     - :doc:`clean-4`
   * - lane clean-4
     - 32588dd
     - GDS, sign-off, record
     - +4.5
     - 0
     - +1.4
     - 0
     - 0
     - 8,494 die, 139 balance buffers
     - :doc:`clean-4`
   * - lane-eco clean-4
     - 8540d6b
     - second revision's ECO, GDS, views, sign-off, record
     - +2.9
     - 0
     - +1.4
     - 0
     - 0
     - 8,494 die, 20 cells added
     - :doc:`clean-4`
   * - top clean-4 (lane of clean-4)
     - aeac1bc
     - GDS, sign-off: OPEN on hold and slew
     - +4.9
     - 0
     - -2.2 (scan path)
     - 0
     - 0
     - 59,963 die, 910 balance buffers, 1,016 hold buffers
     - :doc:`clean-4`
   * - top clean-4 with the ECO's splits and hold cells
     - 2163443
     - ECO, GDS, sign-off, record
     - +5.1
     - 0
     - +6.2
     - 0
     - 0
     - 59,963 die, 13 cells added
     - :doc:`clean-4`
   * - top-eco clean-4
     - 62a3656
     - second revision's top: the GDS merged again, sign-off, record
     - +5.1
     - 0
     - +6.2
     - 0
     - 0
     - 59,963 die
     - :doc:`clean-4`
   * - lane-gate-1 (trial, lane of clean-4)
     - not in the design
     - tree stage
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 59,963 die, 873 balance buffers
     - :doc:`clean-4`
   * - lane-gate-2 (top with lane clock gates, lane of clean-4)
     - 8d94053, ECO stage 019ef74
     - routed; ECO stage left 172 violations
     - -24.4 at global route (flow's own ``scan_en`` timing)
     - -974.6 at global route
     - -8.6 at global route (one shift path)
     - 0
     - see record
     - 59,963 die, 1,166 balance buffers
     - :doc:`lane-gate-2`
   * - lane-gate-2, ECO stage without splits (sign-off)
     - 8d94053, ECO stage 019ef74 with splits off
     - GDS; router left 16 violations; SIGNOFF FAIL, 25 passed
     - -9.4 (gate enable, 2 endpoints)
     - -11.8
     - met at sign-off; flat -15.7
     - 0
     - sign-off pass
     - 59,963 die; idle power 11.2%
     - :doc:`lane-gate-2`
   * - lane-gate-3 (flow of ccafd88 to 11e5aef, placement of lane-gate-2)
     - 11e5aef flow, c744bd0 bench
     - GDS; ECO route clean; SIGNOFF FAIL, 25 passed
     - -40.2 (a gate enable, 3 endpoints)
     - -55.1
     - -2.2 (shift path); flat -4.6
     - 0
     - clean
     - 59,963 die, 999 balance buffers; idle power 11.1%
     - :doc:`lane-gate-3`
   * - lane-gate-4 (ECO stage in two rounds on lane-gate-3's route)
     - an early form of the ECO of 371cd6f
     - GDS; ECO route clean; SIGNOFF FAIL, 28 passed
     - +3.2
     - 0
     - +2.5; flat -2.9 (input ports)
     - 0
     - clean
     - 59,963 die, 432 ECO delay cells; idle power 11.1%; skew 116.1 ps
     - :doc:`lane-gate-4`
   * - lane-gate-5 (ECO stage of 4198990 on lane-gate-3's route)
     - 4198990
     - stopped in the ECO's second route (out of memory)
     - -15.0 at the second round (three gate enables)
     - see record
     - -4.7 at the second round
     - 0
     - not reached
     - 16 nets split in the first round
     - :doc:`lane-gate-5`
   * - lane-gate-6 (ECO stage of 2770011 on lane-gate-3's route)
     - 2770011
     - GDS; ECO routes clean; SIGNOFF PASS, 29 passed (lane: PASS, 28)
     - +4.3
     - 0
     - +5.4; flat +2.3
     - 0
     - clean
     - 59,963 die, 496 ECO delay cells; idle power 11.1%; skew 118.1 ps
     - :doc:`lane-gate-6`
   * - lane-gate-7 (ECO stage of b4289df on lane-gate-3's route)
     - b4289df
     - GDS; ECO routes clean; SIGNOFF FAIL (slack, electrical)
     - -2.0 (one endpoint)
     - -2.0
     - met; flat +2.1
     - 0
     - clean
     - 602 ECO delay cells; idle power 11.2%; skew 100.5 ps
     - :doc:`lane-gate-7`
   * - tree-across-1 (tree stage and global route of 209d8a4 on lane-gate-2's placement)
     - 209d8a4
     - global route
     - -0.2
     - not read
     - -10.2 (scan enable, left for the ECO stage)
     - 0
     - not routed
     - 743 balance buffers (lane-gate-3: 999); balance target 464.1 ps (475.7)
     - :doc:`tree-across-1`
   * - lane-gate-8 (ECO stage with the wire rule on lane-gate-3's route)
     - 533a1de and runs/trials/lane-gate-8.diff
     - ECO round 2, stopped
     - not read
     - not read
     - not read
     - 0
     - 774 left by the first round's route
     - 16 nets split
     - :doc:`lane-gate-8`
   * - bank-step-1 (lane tree stage with a finer bank step, on the release build's placement)
     - 72f2fcc and runs/trials/bank-step-1.diff
     - global route, failed
     - not read
     - not read
     - not read
     - 3
     - not routed
     - 142 balance buffers (139)
     - :doc:`bank-step-1`
   * - release-1 (make signoff from a clean clone; lost with the machine in the top's detailed route)
     - 533a1de
     - lanes signed off; top in detailed route, not ended
     - top at global route -0.7
     - not read
     - top at global route +10.0
     - 0
     - lanes clean
     - lane 3,683.3 um2 cells, as clean-4; top 1,005 balance buffers
     - :doc:`release-1`
   * - tree-across-2 (tree stage and global route of 209d8a4 on release-1's placement)
     - 209d8a4
     - global route
     - +0.6
     - not read
     - +10.0
     - 0
     - not routed
     - 632 balance buffers (release-1: 1,005); lane pins 21.6 ps earlier
     - :doc:`tree-across-2`
   * - tree-across-3 (tree step and lanes balanced by the middle of their paths, on release-1's placement, again on release-2's)
     - bb0e540 with both settings on
     - GDS (without the merge), sign-off not recorded
     - -3.6 (one aligner endpoint)
     - -3.6
     - +6.2
     - 0
     - 0; DRC and LVS pass after the GDS merge
     - 636 balance buffers (release-2: 1,005); skew through the hierarchy 60.2 ps, insertion 477.9 ps
     - :doc:`tree-across-3`
   * - release-3 (make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1 from a clean clone)
     - f337262 (cloned at c07b1f6, moved before the top's ECO stage)
     - all four configurations signed off and recorded; release bars PASS on all four
     - lane +4.5; top +6.3
     - 0
     - lane +1.4; top +5.9
     - 0
     - clean at both levels, both revisions
     - top cells 7,622.2 um2; skew through the hierarchy 60.2 ps, insertion 477.9 ps; idle 10.3%
     - :doc:`release-3`
   * - eco-launch-1 (the top's ECO stage of f337262 on tree-across-3's route)
     - f337262
     - final, sign-off's timing group only
     - +6.3
     - 0
     - +5.9
     - 0
     - ECO routes clean; DRC and LVS not run
     - 114 and 19 setup swaps, two of them launching registers
     - :doc:`eco-launch-1`
   * - release-2 (make signoff from a clean clone; stopped at the top's detailed route)
     - bb0e540
     - lanes of both revisions signed off and through the release bars; top at global route
     - lane +4.5; top at global route -0.7
     - 0 (lane)
     - lane +1.4; top at global route +10.0
     - 0
     - lanes clean
     - lane as clean-4; top 1,005 balance buffers, as release-1
     - :doc:`release-2`
   * - drt-threads-1 (the lane's detailed route again at 7 threads)
     - bb0e540
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0 after eight passes, as at 8 threads
     - the same database, byte for byte, as release-2's at 8 threads
     - :doc:`drt-threads-1`
   * - release-4 (both levels again with the repaired load path; lanes signed off, top's ECO route not ended)
     - 701ecb8 (lanes built at 9062720, whose lane sources are the same)
     - lanes of both revisions signed off and through the release bars; top detailed route clean, ECO stage's route at 3,209 then 10,447 violations
     - lane +4.5; top at global route +0.1
     - 0 (lane)
     - lane +1.4; top at global route not read
     - 0
     - lanes clean; top detailed route 0, ECO route not ended
     - lane as release-3; top 798 balance and 3,413 hold buffers to global route
     - :doc:`release-4`
   * - release-5 (release-4's top through the ECO stage again and a final-stage hold swap; all four signed off)
     - c96b47d (top's ECO stage at e8f27ab; lanes as release-4, signed off at 21d6faf)
     - all four configurations signed off and through the release bars; own checks pass on both revisions
     - lane +4.5; top +6.4
     - 0
     - lane +1.4; top +6.4; flat +5.6 after the swaps (-0.4 before)
     - 0
     - clean at both levels, both revisions; ECO route clean at its third attempt after two DRT-1231 stops
     - top cells 7,458.7 um2; 334 and 16 ECO cells; 40 registers swapped in the final stage
     - :doc:`release-5`
   * - ring-reset-1 (ring node proofs across ring resets, and the bench on broken copies)
     - c21a852, bench at 01a58f8
     - proof, not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - :doc:`ring-reset-1`
   * - release-6 (make signoff from an empty build folder on a new machine; lanes signed off, top fails setup)
     - 7fa961c (first invocation at dc1184e up to the top's ECO stage)
     - all four built to GDS; lanes of both revisions signed off with their release bars; top SIGNOFF FAIL on slack alone
     - lane +5.2; top -6.7
     - top -15.8 (3 endpoints)
     - lane +0.7; top +3.4; flat setup -12.1, hold +3.4
     - 0
     - clean at both levels; ECO routes clean at the first attempt
     - top cells 7,448.4 um2; 141 and 29 ECO cells; 40 registers swapped in the final stage
     - :doc:`release-6`
