Run release-6
=============

Both levels of both revisions built from an empty build folder on a new
machine, with ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` in
a clone, and signed off at commit 7fa961c.

How it ran
----------

Three invocations of the same command, in one clone and one build folder:

* Dec 29, 14:40, at dc1184e: the whole build from synthesis. Both lanes
  were built and signed off with their release bars, and the top was
  built to its ECO stage, whose second round stopped (below).
* 18:55, at 7fa961c, which mends the ECO stage: the lane's ECO stage ran
  again, since ``flow/eco.tcl`` is one of its inputs, and wrote the same
  database (sha1 c918547b, as at 14:40). Its final report wrote the
  lane's views again with the same content (the sha256 that the top's
  synthesis stamp holds) but new dates, and ORFS's own rules, which
  compare dates, started the top again from synthesis. That was stopped
  after 15 minutes, in placement.
* 19:16, at 7fa961c: the dates of the top's results were set back into
  stage order by hand, after each stage that had run again was found to
  have written the database that it wrote at 14:40 (the ORFS log's sha1,
  table below). The top then began at its ECO stage on the 14:40 detailed
  route, and the lanes' sign-off and release bars ran again at this
  commit.

===================  ==================  ==================
top stage            14:40               18:55
===================  ==================  ==================
1_synth              54976f6b            54976f6b
2_1_floorplan        8a808ec8            8a808ec8
2_4_floorplan_pdn    3a9c88a1            3a9c88a1
3_3_place_gp         f9fcd970            f9fcd970
3_4_place_resized    706e782c            706e782c
===================  ==================  ==================

The lanes' layouts are not those of release-5. The same sources gave
setup +5.2 ps and hold +0.7 ps against release-5's +4.5 and +1.4, and a
wire length of 206,406 um against 206,246.

The sign-off command found no lock folder beside the clone at 14:40, so
the lanes' first sign-off left that check out (27 passed). The lock was
compared in every run from 19:16 on.

Top build
---------

At 14:40 the top's stages took: tree stage 33 min, global route 14 min
(no overflow, 631,416 um), detailed route 1 h 48 min at 15 threads, clean
after eight passes (23,770, 6,240, 4,766, 268, 14, 1, 1, 0).

The ECO stage's first round::

  eco: before, worst setup -23.7 ps, worst hold -1.3 ps
  eco: 89 setup swaps kept of 89
  eco: 20 slew swaps
  eco: 5 nets split
  eco: 268 hold swaps
  eco: after, worst setup -2.2 ps, worst hold -1.3 ps
  eco: 132 hold buffers
  eco: route ends with 0 violations
  eco: 141 new cells placed and 287 nets routed again

Its second round stopped at once::

  eco: round 2
  eco: before, worst setup -5.7 ps, worst hold 1.7 ps
  Error: fillcell.tcl, 16 invalid command name "NULL"

Several of the aligner's clock gate copies still had enables short of the
setup margin, with no chain buffer to move, so for the first time the
round looked for a buffer ahead of a gate's clock pin and walked the
registers below each gate. That walk followed every buffer and inverter
below the gate to its output net, and the tree builder's dummy loads
(``clkload*``, 710 in this top) drive none. Commit 7fa961c skips them.

At 19:16 the top's ECO stage took 20 min for its first round and its
second round then ran::

  eco: gate u_load_path/u_aligner/u_align_gate/u_cell_23: eco_gate_r2_115561 ahead, enable 2.3 to 20.2 ps, 33 registers below keep their margins
  eco: gate u_load_path/u_port_gate/u_cell_10: eco_gate_r2_215562 ahead, enable 0.9 to 18.1 ps, 2 registers below keep their margins
  eco: 52 setup swaps kept of 52
  eco: 71 hold swaps
  eco: after, worst setup -1.3 ps, worst hold 1.7 ps
  eco: 27 hold buffers
  eco: route ends with 0 violations
  eco: 29 new cells placed and 58 nets routed again

Five more gates were offered a buffer ahead and had it taken out again,
since a register below would have lost its margin. Both routes were clean
at the first attempt, with no DRT-1231 stop. The final stage's hold swaps
found all 40 registers of their list with the expected cell::

  flat hold: 40 registers from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R

The top's build took 3,585 s from the ECO stage on.

Lanes
-----

The same figures in every run, at dc1184e and at 7fa961c:

=========================  ==========  =========================================
step, at 7fa961c           time        result
=========================  ==========  =========================================
lane sign-off              979 s       SIGNOFF PASS ``mxu_lane-base``, 28
                                       passed, setup +5.2 ps, hold +0.7 ps
its release bars           1,346 s     SIGNOFF PASS, 29 passed
second revision's lane     2,274 s     PASS (built again, its base lane's
                                       database having a new date)
its sign-off               976 s       SIGNOFF PASS ``mxu_lane-eco``, 29
                                       passed, +5.2 / +0.6 ps, 20 cells added
                                       or moved
=========================  ==========  =========================================

Top
---

=========================  ==========  =========================================
step, at 7fa961c           time        result
=========================  ==========  =========================================
top ECO stage and final    3,585 s     PASS, both routes clean
report, from 19:16
second revision's top      21 s        PASS (the GDS merged again)
merged again
top sign-off               about 40    SIGNOFF FAIL ``mxu_top-base``, 28
                           min         passed, slack failed
second revision's top      about 35    SIGNOFF FAIL ``mxu_top-eco``, 29
sign-off                   min         passed, slack failed the same way;
                                       frozen passed
=========================  ==========  =========================================

The release bars of the base top were stopped after 40 minutes, and those
of the second revision's top were not run, since neither can pass while
the slack check fails.

The sign-off's slack check::

  fail setup/func/SS: -0.00673 ns (at least 0), u_load_path/u_aligner/align_offset[4]$_DFF_P_/QN to u_load_path/u_aligner/dist_data[240]$_DFF_P_/D; 3 of 19105 endpoints miss, by 0.01577 ns in all

The other two endpoints are the register block's counters
``counter[3][9]`` and ``counter[3][14]`` from the input ``st_ready`` (-6.3
and -2.8 ps). Hold reads +3.4 ps at FF. The ECO stage's second round had
ended at -1.3 ps of setup in its own view, so its two rounds left these
paths short, and the final stage's hold swaps took ``dist_data[240]`` to
the R flavor, whose setup time in the report is 50.7 ps against about
21 ps at the L registers beside it. The list was made from release-5's
flat timing and does not fit this layout.

With the pending list of commit 6fa5ef2 or later, the slack check reads
OPEN instead of FAIL (``signoff run signoff/mxu_top.toml --only slack`` on
the same database: "open: slack").

Everything else passed, among it DRC, LVS, equivalence, crossings, the
gate-level runs, the clocks (port skew 26.8 ps at SS, slew 22.8 ps at
TT), a drop of 1.43% on VDD (10.0 mV) and 1.37% on VSS, and 157.9 mW at
the workload on 7,448.4 um2 of cells.

Own checks
----------

=========================  ================================  ================================
check                      base                              second revision
=========================  ================================  ================================
scan shift                 PASS: lane 4 chains of 805 to     PASS: lane 4 chains of 806 to
                           806 flops, top 28 chains of 68    807, top 28 chains of 68 to 807
                           to 806
four-state reset           PASS, 53 control output bits      PASS, 53 bits
flat timing                FAIL: setup -12.1 ps (slow        FAIL: setup -11.7 ps, hold
                           func), hold +3.4 ps (fast func)   +3.4 ps
clock tree                 PASS: ``clk`` insertion 472.1     PASS: 472.0 ps, 72.8 ps; the
                           ps, skew 73.2 ps; ``ring_clk``    same ``ring_clk`` figures
                           87.8 ps, 3.0 ps
clock-path slew            PASS (no SDC sets a clock-path    PASS
                           limit)
SLVT share                 PASS: 29.0% in all, lane 31.1%,   PASS: the same figures
                           top 24.5%
utilisation                PASS: lane 51.5%, top 33.4%;      PASS: the same figures
                           lane placed share 58.1%
idle power                 PASS: 10.4% (6.983 of             PASS: 10.4% (6.984 of
                           66.979 mW)                        66.907 mW)
lane clock watch           PASS, 0 runs failed               PASS, 0 runs failed
=========================  ================================  ================================

Flat timing's worst paths at SS are the same three, read worse: ``st_ready``
to ``counter[3][9]`` at -12.1 ps, to ``counter[3][14]`` at -8.5 ps, and
``align_offset[4]`` to ``dist_data[240]`` at -6.7 ps. Flat timing counts
the port budgets from the mean arrival of all registers, lanes included,
which is why the port paths read worse there than at the top.

The integration notes' clock figures by group (Port timing reference) are
still release-5's. ``make views`` was not run on this build.

Next
----

The top needs its ECO stage to close these paths, and the final stage's
hold swaps chosen from this layout's own timing, where they keep each
register's setup. Neither was tried in this session. The fix of the ECO
stage (7fa961c) is the only flow change in the run.
