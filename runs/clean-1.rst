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

It started at 16:52 UTC and ended at 20:38 UTC.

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

The top
-------

The top's build took 1 h 58 min (7,096 s) at 8 threads, its detailed
routing 1 h 6 min at 12 threads and 26.8 GB: 32,027, 7,646, 6,118, 378,
31, 21, 9, 6, 6 and 0 violations, against 2 h 36 min in run top-route-3.
Global routing ended with no overflow (28% of the resources used, M3 the
fullest at 38.5%; ``runs/excerpts/mxu_top_clean1_congestion.txt``), but
its repair left setup at -53.4 ps and added 2,711 hold buffers, where run
top-route-2 had met setup at this stage. The threshold ECO read::

   eco: before, worst setup -82.2 ps, worst hold -10.9 ps
   eco: 643 endpoints under 5 ps of setup slack
   eco: 1173 setup swaps kept of 1173
   eco: 5 slew swaps

Its closing figure of worst setup (-163.3 ps) is the in-session reading
that the lane trial showed to be unreliable; the flow's final report on
the written database read -58.6 ps, TNS -384.7 ps.

Sign-off (``runs/excerpts/mxu_top_clean1_signoff.txt``) read SIGNOFF FAIL.
Most failed checks failed only on rows that the commit's pending list still
held for checks that now pass (gatesim, equiv, rtl, structure, placement,
macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc);
those rows are gone. The gate-level runs pass, 24 of 24, with the lane's
assertions waiting for its reset. The misses:

* slack: setup -47.9 ps at SS (``ld_valid`` to the enable of
  ``u_load_path/u_port_gate``, 12 endpoints; worst path in
  ``runs/excerpts/mxu_top_clean1_worst_setup.txt``). The enable's NAND2x2
  drives 22 fF at 146 ps of slew, which raises the gate's setup time to
  86.5 ps, and the gate's clock pin arrives 245 ps before the mean register
  arrival that the input budget counts from. Output setup -29.1 ps on 105
  of 604 outputs (``st_data``), hold -11.8 ps at FF on four inputs of the
  store collector.
* constrained and exceptions: the scan enable's cross-domain false paths of
  commit 6709c2a match no path and leave the clock gates' test-enable paths
  unbounded. The shift SDC now holds ``scan_en`` at 1; on this database,
  ``--only slack,constrained,exceptions,sdc`` then passed constrained and
  exceptions and met setup in the shift mode, where the enable's 4 ns
  budget had read -4.07 ns against the crossing bound on 8,611 endpoints.
* electrical: 161 pins over 320 ps at SS, worst 433.6 ps at the inputs of
  the aligner's ``dist_clk`` leaf buffers: one BUFx12 drives 14 of them
  over 234 um of wire. Then scan-enable pins of the store collector, up to
  386 ps behind one BUFx5.
* clocks: port skew 60.6 ps at SS against 55.6 ps on 11 of 4,809 port
  registers.
* ir: 4.55% on VDD and 3.59% on VSS at the planned bumps (record
  :doc:`top-ir-1`).
* levels: the lane's run fails; record: no row in ``runs/signoff.csv``.

Power at the workload 185.4 mW; 565,800 um of wire; cell area 7,571.6 um2
on a 59,963 um2 die.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off command, on these databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: the lane's 4 chains of 805 and 806 registers, the top's 28 of 68 to 806, 109 s
   * - four-state reset
     - pass: 53 control output bits known after the minimum resets
   * - flat timing
     - fail: setup -52.1 ps at SS (functional), hold -24.5 ps at FF and -7.1 ps at SS in both modes
   * - clock tree
     - fail: insertion 778.4 ps (at ``u_load_path/u_aligner/dist_data[76]``) and skew 179.2 ps, against 595 and 100 ps
   * - clock-pin slew
     - pass: no SDC sets a clock-path slew limit
   * - SLVT share
     - pass: 28.4% in all, 30.8% lane, 23.6% top
   * - utilisation
     - pass: lane 50.8%, top 33.9%
   * - idle power
     - fail: 18.0% (11.755 of 65.364 mW in standard cells; the clock draws 8.686 mW idle)

``make signoff`` ended with 7 steps passed and 5 failed: both sign-off
runs, flat timing, the clock tree and idle power.

Pictures: ``runs/pictures/mxu_lane_clean1.png`` and
``runs/pictures/mxu_top_clean1.png``.

What the run decides
--------------------

* The top's misses now start in its clock tree: the aligner's ``dist_clk``
  branch (433 ps of slew, the latest sink at 778 ps), the clock gates
  clocked far ahead of their registers, and the idle clock power of the
  balance's delay chains. The lane's tree, 262 to 330 ps at best in trial
  clk-1, leaves the top no room for the 595 ps through the hierarchy.
* The top's grid needs the denser M8, M9 and M7 of trial ir-1.
* The same sources gave a different lane and a different top from runs
  lane-eco-1 and top-route-3; figures of those runs do not carry over.
