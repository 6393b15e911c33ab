The clean rebuild
=================

Run clean-1 is ``make signoff`` on a clean clone of commit 6709c2a, with an
empty build folder, after the machine that held the databases of runs
lane-eco-1 and top-route-3-eco was replaced. It builds the lane to GDS with
its views (8 threads), runs the lane's sign-off beside the top's build (4
jobs), builds the top to GDS (8 threads, detailed routing at 12), runs the
top's sign-off and then the project's own checks.

Against the runs it repeats, it carries three changes: the lane's
assertions wait for the lane's reset (no netlist change), the top's shift
SDC cuts the scan enable's paths across the clock domains, and the top's
structure check allows the bits that the interface specification leaves
unused.

Started at 16:52 UTC; the results follow as its steps end.

The lane
--------

The lane's build took 56 minutes (3,358 s) to GDS and views at 8 threads;
detailed routing 35 minutes at 13.2 GB, its passes leaving 11,852, 1,615,
1,256, 23, 7, 7 and 0 violations, with 204,134 um of wire and 292,540 vias.
The threshold ECO read::

   eco: before, worst setup -11.2 ps, worst hold -3.6 ps
   eco: 29 endpoints under 5 ps of setup slack
   eco: 31 setup swaps kept of 31
   eco: 0 slew swaps
   eco: after, worst setup 2.0 ps, worst hold -3.6 ps

The result is not lane-eco-1's: the same sources routed differently from
run lane-route-2, whose detailed route lane-eco-1 had reused. Sign-off
(``runs/excerpts/mxu_lane_clean1_signoff.txt``) read SIGNOFF FAIL with 24
checks passed:

* slack fails on hold at FF, in both modes: -3.6 ps from ``dn_in[56]`` to
  ``u_bqueue/port_data[56]`` and -0.9 ps from ``scan_in[2]`` to
  ``port_data[47]``. The input path already holds two RVT hold buffers;
  the capture clock pin sits 13.5 ps of wire down its leaf at 42 ps of
  slew. The ECO's own view saw the same -3.6 ps but had no hold step. A
  hold step (swaps one flavor slower where setup allows) was written
  after this run and tried on this lane with a 12 ps margin outside the
  flow: 70 swaps, the worst endpoint from -3.6 to -1.2 ps (only its input
  buffer had a slower flavor), setup still +2.0 ps on reloading. Its own
  running figure of worst setup jumped to -468.6 ps after one swap and
  back to +2.0 after the next, so the step's in-session worst slack is
  not to be trusted; the reloaded database is.
* clocks is open on clock-pin slew at TT: 91.9 ps on 8 of 3,223 pins,
  worst ``u_ldport/skid_data[9]``, on a leaf of the skid gate's tree whose
  10 registers spread over 62 um with 101 um of wire from one BUFx12.
  lane-eco-1 had 64.3 ps on 5 pins of another leaf. The tree builder
  bounds a leaf's size, not its extent.
* Everything else passed: setup in every mode and corner, electrical,
  gatesim 24 of 24, equivalence, LVS, DRC, IR, power, coverage, mutants.
