Run release-3
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` on a clean clone
of commit c07b1f6, placed where the locked limits are present, with
``build/`` a link to an empty folder, started at 21:36.

At 23:04, while the top was in its tree stage, the clone was moved to
commit f337262 (``git pull --ff-only``) and the top's copy of ``flow/``
synced again with the build's own command (``rsync -rc --delete flow/
build/mxu_top-base/inputs/flow/``). f337262 changes only
``flow/eco.tcl``, which only the ECO stage reads (``PRE_FILLCELL_TCL``),
and the top's ECO stage started at 01:44, so every stage's result is that
of f337262's sources:

* the top's ECO stage stamp, written at 01:44, holds the SHA-256 of
  f337262's ``flow/eco.tcl``;
* the lane's ECO stage ran c07b1f6's ``flow/eco.tcl``. The two versions
  choose differently only where a setup path's logic has no slower
  flavour left; the lane's only such endpoint, ``fwd_out[37]`` (-5.4 to
  +4.5 ps), starts at the port ``fwd_in[37]``, for which the new version
  adds nothing, so its swaps are the same;
* the second revision's lane (``flow/wrarb_eco.tcl``) and top do not read
  ``flow/eco.tcl``.

The change was made after trial eco-launch-1 (``runs/eco-launch-1.rst``)
had taken the same ECO stage through sign-off's timing group on the
detailed route of trial tree-across-3, whose tree this build repeats.

Other work beside the build: trial eco-launch-1 (6 router threads) from
21:41 to 23:15, during the lane's detailed route and the top's first
stages, and the top's picture (``make top-picture REPORT_STAGE=6_final``,
one thread) after the top's build.

Steps
-----

=========================  ==========  =========================================
step                       time        result
=========================  ==========  =========================================
lane build and views       4,192 s     PASS; detailed route 51 min at 15
                                       threads beside trial eco-launch-1
lane sign-off              689 s       SIGNOFF PASS ``mxu_lane-base``, 28 passed
lane release bars          850 s       SIGNOFF PASS, 29 passed
second revision's lane     1,580 s     PASS, beside the top's build
its sign-off               760 s       SIGNOFF PASS ``mxu_lane-eco``, 29 passed
its release bars           1,043 s     SIGNOFF PASS, 30 passed
top build                  13,346 s    PASS: synthesis to placement 8 min, tree
                                       stage 44 min 32 s, global route 17 min
                                       20 s, detailed route 1 h 44 min at 15
                                       threads, ECO stage 37 min 52 s, final
                                       report and merge 6 min
second revision's top      25 s        PASS (the GDS merged again)
own checks, base           see below   all PASS
top sign-off               2,180 s     SIGNOFF PASS ``mxu_top-base``, 29 passed
top release bars           2,395 s     SIGNOFF PASS, 30 passed
second revision's top      1,634 s     SIGNOFF PASS ``mxu_top-eco``, 30 passed;
sign-off                               frozen: no change to the base top
its release bars           1,776 s     SIGNOFF PASS, 31 passed
own checks, second         see below   all PASS
revision
=========================  ==========  =========================================

Top
---

The top's placement, tree stage and global route repeat tree-across-3
(the same ``3_place.odb`` and ``4_1_cts.odb`` byte for byte; global route
with no overflow, 665,709 um, 840 hold buffers, as there). Its detailed
route passed through the same violation counts as tree-across-3's
(26,480 at the end of the first pass, 0 after the eighth) and ended
clean. The ECO stage made the same
edits as eco-launch-1 in both rounds: 114 and 19 setup swaps (two of them
launching registers), 71 and 9 hold swaps, 14 and 3 split nets, 57 and 2
hold buffers, both routes clean; its own view after the second round's
splits read -640.7 ps again, as in eco-launch-1.

Own checks
----------

Each own check ran once for each revision, in the build's own steps
(``make CHECK`` and ``make CHECK REV=eco``):

=========================  ================================  ================================
check                      base                              second revision
=========================  ================================  ================================
scan shift                 PASS: lane 4 chains of 805 to     PASS: lane 4 chains of 806 to
                           806 flops, top 28 chains of 68    807, top 28 chains of 68 to 807
                           to 806
four-state reset           PASS, 53 control output bits      PASS, 53 bits
flat timing                PASS: setup +3.7 ps (slow func),  PASS: setup +2.8 ps, hold +5.6 ps
                           hold +5.6 ps (fast func)
clock tree                 PASS: ``clk`` insertion 477.9     PASS: the same figures
                           ps, skew 60.2 ps; ``ring_clk``
                           90.8 ps, 5.2 ps
clock-path slew            PASS (no SDC sets a clock-path    PASS
                           limit)
SLVT share                 PASS: 29.1% in all, lane 31.1%,   PASS: the same figures
                           top 25.0%
utilisation                PASS: lane 51.5%, top 34.2%;      PASS: lane 51.6%, top 34.2%
                           lane placed share 58.1%
idle power                 PASS: 10.3% (6.887 of             PASS: 10.3% (6.888 of
                           67.120 mW)                        67.049 mW)
lane clock watch           PASS, 0 runs failed               PASS, 0 runs failed
=========================  ================================  ================================

The clock check was also run at FF, outside the build, on the same
databases (the same check with ``--sessions fast:func`` and its own output
folder): ``clk`` insertion 321.8 ps, skew 59.2 ps; ``ring_clk`` 54.6 ps,
4.5 ps. Those figures and the SS ones by group are in the integration
notes (Port timing reference).

``make views`` and ``make views REV=eco`` then ran in the same clone on
these databases: 18 files of each revision in ``build/views-base`` and
``build/views-eco``, 102 s for both.

Time
----

The run took 6 h 25 min 39 s, from 21:36 to 04:01, and ended with "30
passed, 0 failed" (``runs/excerpts/release_3_signoff.txt``). The top's
stages took longer than in the trials that led to the estimate of about
5 h 40 min: its tree stage
took 44 min 32 s against 36 min (beside the lanes' sign-off and the
second revision's lane), and its detailed route 1 h 44 min against 1 h
25 min for the same route with the machine to itself (each iteration
about 25% longer, in CPU time too). The lane's detailed route took 51 min
at 15 threads, about as long as release-2's at 8 (52 min 48 s), beside
trial eco-launch-1's ECO stage at 6 threads.
