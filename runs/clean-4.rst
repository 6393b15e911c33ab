Run clean-4
===========

The lane of clean-3 rebuilt from its tree stage with a clock balance that
reads the clock from a global route (commit 32588dd), its sign-off, the
second revision's ECO on that lane (commit 8540d6b), and the top built on
the new lane's views (commit aeac1bc), which the ECO stage of commit
2163443 brought to sign-off. The lane was built in a scratch
clone at 8 threads from clean-3's placed database. The top and the second
revision were built in clones of their own that read the lane's folder.

Cause found
-----------

Clean-3 left the lane OPEN on port skew and hold at its inputs, and trial
top-4 lost 130 ps of setup at global route on the store path. Both came
from the same gap between the tree stage's estimate and the router. We read
the global routes of both nets:

* In the lane, ``clknet_2_1_0_clk`` is driven from (33.0, 44.8) um, west of
  the bank column (x 39.5 to 47.8 um), and feeds three leaf buffers in the
  pin channel beyond it. The banks block M1 to M4, and M6 over them carries
  the read data. The router took the net south round the column's end at
  y = 1 to 2 um and back north, about 120 um, where the placement estimate
  crossed the column straight, about 17 um.
* At the top, ``clknet_2_3__leaf_clk_regs`` is driven from (154.7, 97.5) um,
  just west of the two buffer SRAMs (x 156.7 to 190.0 um), and feeds 13 leaf
  buffers north-east of them and 3 south-east. The router took the southern
  branch north round the SRAMs and back down, and the leaf buffer
  ``clkbuf_leaf_43_clk_regs`` saw 212 ps against 81 ps estimated. The
  store collect's registers behind it were clocked 130 ps late, so its
  ``st_data`` outputs missed setup by up to 176 ps at the start of the
  global route's repair.

A Prim-Dijkstra weighting of the clock nets in the global router
(``set_routing_alpha 0.8 -clock_nets``) did not help: in a global route of
trial top-4's tree stage database the latest register ended at 591 ps with
it and at 537 ps without it.

Fix
---

The clock balance reads its arrivals from a global route of the level in
place of the placement estimate (``MXU_CTS_BALANCE_ROUTED``), so that the
groups beyond a macro set the target and the rest are balanced to them.
The lane keeps one route and updates it incrementally. At the top the
incremental route ended congested at the tree stage (EST-0005), and then
stopped in its maze router (GRT-0183, trial top-5), so the top routes the
level again in full for each estimate.

Lane
----

At global route, the lane's registers span 255 to 302 ps (47 ps) against
245 to 327 ps (82 ps) in clean-3, with the same placement and tree. Sign-off::

   SIGNOFF FAIL mxu_lane-base (not signed off): 26 passed; failed: slack, clocks; open: record
   FAIL  slack   fail pending/*: nothing fails under the pending row mxu_lane:slack: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row mxu_lane:clocks: remove the row

Both failures say that the pending rows of clean-3 no longer apply, and the
rows were removed. The first sign-off's LVS failed on a GDS that had been
streamed with the layer file of the clean-3 folder, whose relative LEF
paths point one folder too high in the scratch clone. The GDS was streamed
again with a new layer file, and the run above was started on it. The whole
excerpt is in ``runs/excerpts/mxu_lane_clean4_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-3
     - clean-4
   * - setup at SS
     - +1.3 ps
     - +4.5 ps (``fwd_in[37]`` to ``fwd_out[37]``)
   * - hold at FF, functional mode
     - -6.3 ps, 89 endpoints
     - +1.4 ps (``dn_in[109]`` to ``u_ldport/port_data[44]``)
   * - mean clock arrival at the registers, SS
     - 235.1 ps
     - 249.9 ps
   * - clock skew inside the lane, SS
     - 82.2 ps
     - 34.7 ps
   * - port skew at SS
     - 61.9 ps against 55.6 ps
     - 19.5 ps
   * - worst register clock pin slew, TT
     - 49.2 ps
     - 36.5 ps
   * - balance buffers at the tree stage
     - not read
     - 139
   * - clock power at the workload
     - 2.10 mW of 39.46 mW
     - 2.26 mW of 39.63 mW
   * - detailed routing passes to no violation
     - 7
     - 7

The lane's CTS stage ran with the balance of commit 32588dd. Commits
44202a6 and aeac1bc changed the same script only where the route ends
congested or is redone in full, which the lane's run never reached, so a
rebuild from a later commit restarts at the lane's tree stage and is
expected to give the same database.

Picture: ``runs/pictures/mxu_lane_clean4.png``.

Second revision
---------------

``make lane-eco`` on the lane above, at commit 8540d6b. The ECO's detailed
route had not ended in clean-3's session: it found 1,093 violations in its
first pass, 401 of them M1 and 430 M2 spacing, and 866 after its second.
827 of them touched one of the tree's nets that carry the tree builder's
spacing rule, none of which the ECO had changed. The base route ends each
such net at its pins in the default rule and the database keeps that mark
(TAPER in the DEF), but the router reads no taper back, and then holds
every pin via of the tree to the rule's double spacing. The ECO stage now
takes the rule off each routed net for its route and puts it back after.
The route then ended clean after four passes (242, 38, 29 and 0
violations), with 20 cells added.

Sign-off read 29 passed, with only ``record`` open for want of a row in
``runs/signoff.csv``: setup +2.9 ps, hold +1.4 ps, frozen 6 of 6 (the two
new flip-flops under ``except``), goals 2 of 2 (20 cells added or moved).

Top
---

The top was built at 6 threads to global route and routed with the flow's
12 router threads, on the lane views of clean-4 (slow, typical and fast,
one corner a session). At its tree stage the trunk read the lanes' registers at 418.6 ps and the top's
latest group at 424.4 ps with placement parasitics, so the root took no
delay buffer. The balance then read the global route: 362 groups from
330.7 to 454.7 ps in its first round, 910 balance buffers after nine
rounds, and 415.0 to 459.9 ps in its last. Each full route can move a
group by about 25 ps (the fourth round read 481.7 ps against the target of
454.7 ps), so the balance stops within about that of its target. The rounds
took about five minutes each.

At global route the flow's repair ended at -45.6 ps of setup on the enable
of ``u_load_path/u_buffer_gate`` (its own SDC also times the scan enable at
the functional clock, which gives most of its total), and put in 1,016 hold
buffers. We read the same database in the functional mode of sign-off, with
the scan enable held low and global-route parasitics:

* setup -31.9 ps at SS on 12 or more ``st_data`` outputs, -628 ps in all,
  from ``u_store_collect/read_pointer[1]``, whose clock arrives at 448 ps;
  the path spends 159 ps in one NAND2x2 that drives ten loads at a 136 ps
  slew;
* hold +4.9 ps at FF, at ``u_load_path/port_data[510]``.

In trial top-4 the same outputs read -176 ps before the repair at global
route.

The detailed route (``MXU_DRT_THREADS`` 12) ended clean after ten passes
(28,139, 8,360, 6,449, 607, 265, 121, 34, 26, 26 and 0 violations), in
about 2 h 40 min with its pin access. Before it, the trunk's five output
nets were renamed in the global-route database. The trunk script had named
each after its buffer, which a Verilog netlist cannot hold, and the
gate-level power run stopped on it. The route reads no names, and
``flow/mxu_top/clock_trunk.tcl`` now names the nets ``clktrunk_*_net``.

First sign-off
~~~~~~~~~~~~~~

The ECO stage swapped 152 cells to SLVT for setup (worst -53.0 to +4.7 ps in
its own view) and 11 for hold. Sign-off then read::

   SIGNOFF OPEN mxu_top-base (not signed off): 27 passed; open: slack, electrical, record
   fail hold/func/FF: -0.002161 ns, u_ring_node/u_request_sync/sync_out$_SDFF_PN0_/QN to u_scoreboard/may_write[0]$_SDFF_PP0_/SI
   fail slew/func/SS: 92 pins over; worst u_load_path/port_data[395]$_DFF_P_/SE 0.5722 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_load_path/u_aligner/_17900_/Y 26.59 fF (at most 23.04)

Setup met everywhere (+4.9 ps), and LVS, DRC, equivalence, the gate-level
runs, IR and the mutants passed. The three misses were beyond a threshold
swap: one BUFx5, already SLVT, drove the scan enable of 86 registers of the
load port over 33 um; two aligner nets were over their limits at SLVT; the
scan path into the scoreboard had no slower flavor left.

ECO repair
~~~~~~~~~~

The ECO stage now splits each net that the swaps leave over its slew or
capacitance limit among BUFx6f buffers, at most 24 loads each, and the top
turns on its hold delay cells (HB1xp67, where setup allows). The new cells
are placed among locked cells and only the nets that they touch are routed
again, with the clock nets' spacing rule lifted for that route. On the same
routed database it split four nets with seven buffers and put six delay
cells in front of hold endpoints; the route of the 23 touched nets ended
clean after four passes (216, 18, 7 and 0). The GDS was written again from
that database.

Sign-off
~~~~~~~~

``signoff run signoff/mxu_top.toml --record`` on that database, with the
top's pending rows for slack, electrical and record removed, read::

   SIGNOFF PASS mxu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.1 ps at SS and hold +6.2 ps at FF. The static drop is 1.73% on
VDD and 1.66% on VSS. The mutants left four survivors of 30 and one of 20
in control logic, 26 and 19 caught (``runs/excerpts/mxu_top_clean4_signoff.txt``).

The second revision's top (``make top-eco``) is that layout with the GDS
merged again around the second revision's lane. Its build had stopped
before it began: the hand-off views' rule for a missing input also named
its GDS and replaced its recipe. The views now check their inputs in a
step of their own. Its record run read::

   SIGNOFF PASS mxu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with the frozen layout met, setup +5.1 ps and hold +6.2 ps
(``runs/excerpts/mxu_top_eco_clean4_signoff.txt``).

Own checks through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran every own check on the routed levels of both revisions
(``REV=eco`` for the second).

=====================  ======================  ======================  ======================
check                  clean-2                 clean-4, base           clean-4, second
                                                                       revision
=====================  ======================  ======================  ======================
scan shift             pass, 32 chains         pass, 32 chains         pass, 32 chains
four-state reset       pass, 53 bits           pass, 53 bits           pass, 53 bits
clock tree, ``clk``    713.3 ps, skew 112.6    460.9 ps, skew 84.6     460.9 ps, skew 83.4
flat setup, SS         -13.5 ps                -7.6 ps                 -7.3 ps
flat hold, FF          -13.0 ps                -6.4 ps                 -6.3 ps
SLVT share, all        27.9%                   28.9%                   28.9%
utilisation, lane      50.8%                   51.5%                   51.6%
idle power             17.7%                   17.6%                   17.7%
=====================  ======================  ======================  ======================

The clock tree limits are 595 ps and 100 ps, the SLVT limit 35% and the idle
limit 15%. The shift mode meets flat timing in both revisions.

The flat setup misses are ``st_data`` outputs. Flat, the port budgets count
from the mean of all the block's registers, lanes included, and that
reference pin (``u_sequencer/entry_last_cmd[8]``, 414 ps at SS) is 18 ps
earlier than the top's own (``u_load_path/tag_owner[101]``, 432 ps). The
outputs lose that much against the top's sign-off, where they met by about
10 ps. The hold misses run from lane 2's up bundle (``u_upreg/b_data``,
clocked at 231.5 ps at FF) into the broadcast entries (304.3 ps), which the
top's sign-off met through the lane's fast view.

The four-state reset check first stopped on the 777 SLVT clock gates of the
routed top, since its model list held only the RVT gate. It now models
every gate flavor of the kit, as the scan shift does, and its bad input
still fails.

The idle figure splits as follows (``make report-idle-power``, base):

======================================  =======
group                                   idle mW
======================================  =======
lanes' ungated trees                    2.967
lanes' balance and delay buffers        1.094
top's ungated tree                      2.085
top's balance and delay buffers         2.349
``ld_data`` input buffers               0.975
leakage                                 1.059
all standard cells                      11.928
======================================  =======

The same check on the global-route netlist without the top's wires read
17.1%.

Hand-off views
~~~~~~~~~~~~~~

``make views`` collected the 18 files of each revision, from the top's
clone for the base and from the second revision's clone for ``eco``.

Lane clock gates
----------------

Trial lane-gate-1 put a clock gate (``mxu_icg``) on each lane's clock pin at
the top, open while that lane has work in flight, in reset or in shift. For
lane ``k`` the enable register loads when a sequencer cursor is valid, a
command to the lane has no credit back, a matrix operation is not yet
written back there, a line sits in the aligner's align register or the
lane's ``ld_ready`` is low, and it stays open two more cycles, which covers
the MAC pipeline from the operand register to the accumulator. The trunk
then ends at the four gates, each moved into the north strip beside its
lane's pin. The changes are in ``runs/trials/lane-gate-1.diff``.

* Bench: all twelve runs gave the same results (``mac_throughput_pct``
  100.0). A watch bench ran free-running copies of the four lanes beside the
  gated ones and required equal state in every cycle, no bundle valid on a
  stopped edge and every lane stopped within 8 cycles of the block going
  idle. It passed all runs of both revisions, and failed on each of five
  broken enables.
* Idle power, tree stage without the top's wires: 9.5% (5.983 of
  62.921 mW), against 17.1% for clean-4 at global route read the same way.
* Lane latency: the trunk read the lanes at 502.9 ps against 418.6 ps in
  clean-4. The gate is an ICGx1 and drives the lane's clock pin, 23.8 fF in
  the lane's slow view; a stronger gate or a buffer after it is needed.
* Mutants: the top's draw caught 25 of 30 against the limit of 26. One new
  survivor shortens the hold count to one cycle. Every run of both
  revisions also passes under the watch with a hold of one, since the
  writeback term already covers the accumulator, so no test can tell the
  two apart. The other is the aligner's hold term, which the base revision
  does not reach after reset.

The change is not in the design: CI's mutant check would fail with it, and
its trunk has not been routed. Its RTL change after the freeze would need
the review that the plan asks for.

Record
------

``runs/signoff.csv`` was written by ``signoff run --record`` on the lane of
clean-4 and on its second revision. The base lane's record run read 28
passed with ``record`` failing only on its own pending row, which was then
removed; the next run read SIGNOFF PASS mxu_lane-base with 29 passed
(``runs/excerpts/mxu_lane_clean4_pass.txt``). The second revision's record
run read SIGNOFF PASS mxu_lane-eco with 29 passed
(``runs/excerpts/mxu_lane_eco_clean4_signoff.txt``). The top's record run
read SIGNOFF PASS mxu_top-base with 29 passed, ``record`` not applicable in
that run (``runs/excerpts/mxu_top_clean4_signoff.txt``), and wrote its 19
figures. The second revision's top wrote its own 19 in the same way.

Next
----

* Flat timing: give the ``st_data`` outputs the 18 ps by which the flat
  reference precedes the top's own, at their cause (the store collect's
  read pointer fans out to the quarters' output selects through two levels
  of buffers), and raise the hold margin of the lane-to-top paths at FF, or
  find why the lane's fast view reads them better than flat timing does.
* Idle power: a lane clock gate with a stronger cell, a review of the RTL
  change and a test for the hold count, or an enable without it.
* The release run: one ``make signoff`` from a clean checkout, which now
  builds and signs off both revisions.
* The top's balance reads a new full route each round, and some groups
  move by about 25 ps between routes. A route that keeps the clock nets'
  topology between rounds would let the balance settle closer to its
  target.
