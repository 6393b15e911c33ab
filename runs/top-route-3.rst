The first routed top
====================

Run top-route-3 is the first top to reach GDS. It restarted run
top-route-2's database at detailed routing (the same flow through global
routing; commit 49f6980, whose stage stamps no longer count a block's GDS to
the early stages), with 12 threads for detailed routing. The stock final
stages followed. Its routed database then went through the threshold ECO
stage (:doc:`lane-eco-1`), as run top-route-3-eco,
whose database, GDS and netlist are the top's sign-off inputs.

Detailed routing
----------------

The router converged in its eighth pass after 2 h 36 min (2 h 41 min with
loading), with 25.8 GB at its peak::

   pass   violations   minutes
   0      32,523       30.2
   1       8,221       38.6
   2       6,922       38.9
   3         446       22.0
   4          65        5.1
   5          17        3.0
   6          17        1.8
   7           0       16.4

Top-route-2 had stopped after pass 2 with the same counts at 8 threads; at
12 threads the first two passes took 69 minutes against 97. 561,767 um of
wire and 683,576 vias.

Routed timing and the ECO
-------------------------

The flow's final report on the routed top (its own extraction, the lane's
views from before the lane's ECO) read -111.6 ps of setup at SS, TNS
-5,337 ps, against +0.3 ps after global routing. The worst path runs inside
the aligner, from ``align_offset[5]`` through four high-fanout buffers to
``dist_data[252]``; its wires carry 223 ps of delay, and the launching
clock's leaf net alone 67 ps at 205 ps slew. The spine's detours were not
in the global router's estimate.

The threshold ECO (run top-route-3-eco) ran on that database with the
lane's views of run lane-eco-1. It was run with the flow's own step targets
(``do-5_3_fillcell`` to ``do-gds``) in a folder of its own, since the
lane's new views would have restarted the top from synthesis::

   eco: before, worst setup -111.6 ps, worst hold -1.1 ps
   eco: 238 endpoints under 5 ps of setup slack
   eco: 110 setup swaps kept of 110
   eco: 7 slew swaps
   eco: after, worst setup 2.6 ps, worst hold -1.1 ps

The flow's final report after it read -5.7 ps (TNS -77.7 ps). The slew
swaps could not mend the scan-enable tree: ``place10757``, a BUFx5 driving
the store collector's scan-enable pins at 438 ps, reached 417 ps in SLVT.

Sign-off
--------

``signoff run`` read the top twice. The routed databases of both runs, and
their reports, were lost when the machine was replaced, so the figures
below are those that the runs printed, without report excerpts. The clean
rebuild (:doc:`clean-1`) repeats the build.

Before the ECO (a run stopped before its last checks had ended):

* slack: setup -111.6 ps at SS in the functional mode on 150 endpoints
  inside the aligner, output setup -25.2 ps on 47 ``st_data`` outputs;
  hold -1.1 ps at FF on five scan paths of the aligner
  (``align_data[346]`` to the scan input of ``[347]`` and its neighbours);
  the shift mode -4.12 ns on 8,611 endpoints.
* The shift mode's miss was the SDC's: the scan enable's 4 ns budget into
  the other domain's registers met the 1,111 ps crossing bound. The shift
  SDC now cuts the scan enable's paths across the domains.
* electrical: 242 pins over the 320 ps slew limit at SS, 232 of them
  scan-enable pins of the store collector, driven by one BUFx5
  (``place10757``) at up to 438 ps.
* gatesim: 12 of 24 runs failed, all from the third random start. The b
  queue's assertion in each lane fired at the first clk edges, while the
  lane's reset input still came from the reset synchronizer's registers,
  which had not yet been reset. The lane's assertions are now judged once
  the lane's reset has been low (the plan's RTL freeze section).
* ir: 4.56% on VDD and 3.60% on VSS at the planned bump sites, against
  2.0%, worst inside ``u_lane0`` and ``u_lane2``.
* structure: unread ``disp_uop`` bits 95 to 36 and constant ``cmpl_data``
  bits 15 to 11, which the interface specification leaves unused
  (sections Micro-ops and Completions); they are now allowed with those
  sections as the reason.
* Passed: lock, design, bench, size, placement, macros, grid, antenna,
  crossings, equiv, parasitics, corners, power, lvs.

After the ECO, with the shift SDC and the allowances (a run cut off by the
machine's restart; these checks had ended):

* slack: setup met in every mode and corner; hold -1.1 ps at FF in the
  functional and shift modes, on the same scan paths (the ECO swaps only
  towards faster cells).
* electrical: 181 pins over the limit at SS (worst a scan-enable pin of
  the store collector at 416.8 ps), 74 at TT, 75 at FF.
* Passed: lock, design, bench, size, placement, macros, grid, structure,
  coverage, crossings, equiv, parasitics, corners.
* Not reached: gatesim, power, lvs, ir, routing, drc, clocks, sdc, rtl,
  levels, record and the rest.

The project's own checks on these databases: before the ECO, the scan
shift simulation passed (the lane's four chains of 805 and 806 registers,
the top's 28 chains of 68 to 806, 207 s), the four-state reset run passed
(53 control bits known after reset), the SLVT share was 29.4% in all and
utilisation passed. After it, the SLVT share was 29.5% in all (lane 33.2%,
top 21.9%), utilisation 50.9% in the lane and 33.5% at the top, and the
clock-pin slew check passed, since the SDC sets no clock-path slew limit.
The flat timing, clock tree, idle power, scan and reset runs on the ECO's
database were cut off by the restart.

Picture
-------

``runs/pictures/mxu_top_routed.png``: the routed top of top-route-3 (the
ECO changes no shape that the picture draws).
