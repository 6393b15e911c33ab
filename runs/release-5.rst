Run release-5
=============

The top of release-4 taken through its ECO stage again with the stage's
route repair (commit e8f27ab), then through a final-stage hold swap for
paths into lane 1 (commit c96b47d), and all four configurations signed
off. The lanes are release-4's layouts.

How it ran
----------

The run is not one ``make signoff`` from a clean clone. Each step ran in
the main work tree, on the one build folder that release-4 had left:

* Dec 28, 21:58: ``make top-route NUM_CORES=8 DRT_THREADS=15 -o
  lane-views`` at e8f27ab. The top's stamps showed every stage up to the
  detailed route unchanged, so it began with the ECO stage, on
  release-4's detailed route (clean after eight passes, 2 h 9 min). The
  ECO stage took 57 min, and the final report and GDS ended at 23:00.
* Dec 29, 04:11: the second revision's top merged again (``make top-eco
  NUM_CORES=2``, 17 s for the merge; the second revision's lane was
  release-4's and was not built again), and both lanes signed off again
  with ``--record`` at 21d6faf, followed by their release bars.
* 04:27: the top's sign-off on this layout, SIGNOFF PASS with 29 passed
  (setup +6.4 ps, hold +6.4 ps). The own checks ran beside it, and flat
  timing failed (below).
* 05:22: the final stage again at c96b47d with the hold swaps, then
  flat timing, the second revision's top merged again, and the two tops'
  sign-offs, release bars and own checks (Steps).

The lanes' stages up to their tree stage were last written by a clone in
release-4, and their stamps hold the clone's paths, so a ``make`` of the
lane in the work tree would start it again from synthesis. The lanes'
databases, views and GDS are those that release-4 built and signed off;
this run signed them off again unchanged (the same figures to the last
digit).

ECO stage
---------

The stage began from -24.5 ps of setup (``st_data`` outputs) and -0.4 ps
of hold, and made the same first-round edits as in release-4, in the same
order::

  eco: 59 setup swaps kept of 59
  eco: 24 slew swaps
  eco: 8 nets split
  eco: 392 hold swaps
  eco: after, worst setup 5.0 ps, worst hold 4.1 ps
  eco: 305 hold buffers

Its route stopped on the same two pins, then routed clean::

  [ERROR DRT-1231] Pin u_store_collect/g_quarter\[0\].u_quarter/g_entry\[0\].data\[124\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_reset/lane_rst_n\[2\]$_DFF_P_/SE does not have access point
  [INFO DRT-0199]   Number of violations = 3442.
  ...
  eco: route ends with 0 violations
  eco: 334 new cells placed and 650 nets routed again

==========  ===========================  ==========================
attempt     release-4                    release-5
==========  ===========================  ==========================
1           DRT-1231 at 30%              DRT-1231 at 30%, the same pin
2           DRT-1231, began at 1,279     DRT-1231 at 70%, from 0
3           3,209, unchanged 61 passes   3,442, 191, 103, 1, 0
==========  ===========================  ==========================

The cause of release-4's stall was the router's own copy of the level,
which it keeps between its commands in one session and updates only from
the database's changes. A route stopped by DRT-1231 left its partial
wires and markers in that copy, so the second attempt began at the first
one's 1,279 violations and the third could not clear them. The stage now
calls ``pin_access`` before every route after its first, which builds
that copy again from the database; the second attempt began at 0
violations. A retry also takes out the wires of every signal net on the
failing pin's cell, and the top allows eight attempts.

Why the pins fail was read from the router's code and the cells' LEF, not
proven by a run. The SE pin of ``SDFHx1`` is an M2 strip about 1 um wide.
Both failing pins straddle a boundary of the first pass's route boxes (a
multiple of 7 global cells of 570 units), and in incremental mode the
router adds the pin from the existing route while all its access points
lie outside the box of the worker that meets it.

Round 2 began at +2.9 ps of setup and +5.6 ps of hold: 6 setup swaps, 2
split nets, 5 hold swaps and 11 hold buffers, routed clean at the first
attempt (1,065, 63, 28, 0 violations), 16 new cells and 29 nets.

268 of round 1's 305 hold buffers are on the load path's port register
(``u_load_path/port_data[*]/D``, from 11.8 to 20 ps of hold before), whose
paths start at input ports and keep the 20 ps port margin. Release-3's
first round placed 57.

Flat timing
-----------

``make check-flat-timing`` on this layout failed::

  slow func: setup +0.4 ps, hold +28.5 ps (2.2 min)
  fast func: setup +133.1 ps, hold -0.4 ps (2.4 min)
  FAIL flat_timing: hold -0.4 ps at fast func

The path runs from the aligner's distribution register
``dist_data[214]`` through one top inverter into lane 1's port register
``port_data[86]``. The top's sign-off times it against lane 1's timing
view and had it above the ECO stage's 6 ps margin; flat, lane 1's capture
clock through its own tree is later than the view gives. A min-path query
of the same flat session (outside the repository) listed 40 such paths
under 6 ps, all from ``dist_data[159]`` to ``dist_data[243]`` into lane 1,
and four lane-internal scan paths at +5.6 ps.

Two trials ran on a copy of the netlist:

=========================================  ====================  ===========
change                                     flat hold at FF       flat setup
=========================================  ====================  ===========
none                                       -0.4 ps               +0.4 ps
5 inverters behind the worst registers,    -2.0 ps (the L        +0.4 ps
INVx1 R to L                               flavor is faster)
5 worst registers, SDFHx1 L to R           +1.1 ps               +0.4 ps
40 registers under 6 ps, SDFHx1 L to R     +5.6 ps               +0.4 ps
=========================================  ====================  ===========

Commit c96b47d makes the last change in the final stage
(``flow/mxu_top/flat_hold.tcl``): the stage copies the ECO stage's routed
database without fill, so the script swaps the 40 registers and writes
the stage's database itself. The two flavors have the same layout, so no
wire moves. The ECO stage's hold margin at a lane's input pins, 6 ps, is
not enough for lane 1 at this placement; that is listed as open.

Steps
-----

=========================  ==========  =========================================
step                       time        result
=========================  ==========  =========================================
top ECO stage, at e8f27ab  57 min      PASS, route clean (above)
final report and merge     5 min       PASS
lane sign-off              12 min      SIGNOFF PASS ``mxu_lane-base``, 28
                                       passed, +4.5 / +1.4 ps
its release bars           20 min      SIGNOFF PASS, 29 passed
second revision's lane     14 min      SIGNOFF PASS ``mxu_lane-eco``, 29
sign-off                               passed, +2.9 / +1.4 ps
its release bars           22 min      SIGNOFF PASS, 30 passed
top sign-off, before the   37 min      SIGNOFF PASS ``mxu_top-base``, 29
swaps                                  passed, +6.4 / +6.4 ps
flat timing, before        5 min       FAIL, hold -0.4 ps (above)
final stage with swaps     10 min      PASS
flat timing, after         5 min       PASS, setup +0.4 ps, hold +5.6 ps
second revision's top      17 s        PASS (the GDS merged again)
merged again
top sign-off               27 min      SIGNOFF PASS ``mxu_top-base``, 29
                                       passed, +6.4 / +6.4 ps
own checks, base           see below   all PASS
top release bars           39 min      SIGNOFF PASS, 30 passed
second revision's top      27 min      SIGNOFF PASS ``mxu_top-eco``, 30
sign-off                               passed; frozen, 0 changes
its release bars           32 min      SIGNOFF PASS, 31 passed
own checks, second         see below   all PASS
revision
=========================  ==========  =========================================

The top's sign-off figures did not move with the swaps: setup +6.4 ps at
SS and hold +6.4 ps at FF (6.425 and 6.35 ps), 157.5 mW at the workload,
7,458.7 um2 of cells, a drop of 1.43% on VDD and 1.37% on VSS. Release-3's
top read +6.3 / +5.9 ps, 158.2 mW and 7,622.2 um2.

Own checks
----------

Each own check ran once for each revision on the final layouts (``make
CHECK`` and ``make CHECK REV=eco``), flat timing of the base right after
the final stage and the others beside the tops' sign-offs:

=========================  ================================  ================================
check                      base                              second revision
=========================  ================================  ================================
scan shift                 PASS: lane 4 chains of 805 to     PASS: lane 4 chains of 806 to
                           806 flops, top 28 chains of 68    807, top 28 chains of 68 to 807
                           to 806
four-state reset           PASS, 53 control output bits      PASS, 53 bits
flat timing                PASS: setup +0.4 ps (slow func),  PASS: setup +1.4 ps, hold +5.6 ps
                           hold +5.6 ps (fast func)
clock tree                 PASS: ``clk`` insertion 462.1     PASS: the same figures
                           ps, skew 68.5 ps; ``ring_clk``
                           88.1 ps, 3.5 ps
clock-path slew            PASS (no SDC sets a clock-path    PASS
                           limit)
SLVT share                 PASS: 28.9% in all, lane 31.1%,   PASS: the same figures
                           top 24.1%
utilisation                PASS: lane 51.5%, top 33.4%;      PASS: lane 51.6%, top 33.4%
                           lane placed share 58.1%
idle power                 PASS: 9.9% (6.606 of              PASS: 9.9% (6.606 of 66.441 mW)
                           66.511 mW)
lane clock watch           PASS, 0 runs failed               PASS, 0 runs failed
=========================  ================================  ================================

The clock check also ran at FF on the base (``--sessions fast:func``, its
own output folder): ``clk`` insertion 303.8 ps, skew 55.7 ps; ``ring_clk``
53.0 ps, 3.8 ps. The integration notes (Port timing reference) give these
by group. Against release-3 the skew through the hierarchy grew from 60.2
to 68.5 ps at SS, with lanes 0 and 1 about 16 ps later than lanes 2 and 3;
this was not looked into further.

Not run
-------

A clean ``make signoff`` of all four configurations at one commit. The
lanes were signed off at 21d6faf and the tops at c96b47d; the commits
between change only the Murphi model, its document and the top's final
stage.
