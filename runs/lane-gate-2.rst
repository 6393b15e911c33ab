Run lane-gate-2
===============

The top of commit 8d94053, with a clock gate on each lane's clock pin
(plan, Lane clock gates), built in a scratch clone at 8 threads (12 router
threads) on the routed lane of run clean-4, which the change leaves as it
was. The second revision's top merges the second revision's lane of
clean-4 into this top.

Cause
-----

Run clean-4's routed top drew 17.6% of its full-load standard-cell power
while idle (11.928 of 67.591 mW), against the specification's 15%. Its
breakdown put 4.1 mW of the idle draw in the four lanes' clocks, which ran
in every cycle whether or not a lane had work: 2.967 mW in their ungated
trees and 1.094 mW in their balance and delay buffers. Trial lane-gate-1
(record clean-4, Lane clock gates) showed that a gate on each lane pin
stops all of it, but its gate of one drove the lane pin 84 ps late, and its
enable held two cycles where one serves.

Change
------

* RTL: ``mxu_lane_enable`` (one for each lane) registers the OR of the
  lane's work terms and holds it for one cycle; ``mxu_icg`` on the lane pin
  takes it, opens in the lane's reset and in shift. The sequencer gives
  ``lane_busy`` for each lane and the load path ``align_valid``.
* Flow: the clock trunk ends at the four gates, moves each beside its lane
  pin and swaps it to ICGx8DC_ASAP7_75t_SL (``MXU_CTS_LANE_GATE_MASTER``).
* Bench and checks: the base bench offers each kind of micro-op after the
  lanes' clocks have stopped; the clock watch (``make check-lane-clock``)
  compares every gated lane with a free-running copy on both revisions, and
  ``check-lane-clock-bad`` fails on eight broken enables. CI and
  ``make signoff`` run both.

Function checks
---------------

On the RTL of commit 8d94053 (``signoff run --only``, each with its own
folder):

======================================  =================  =================
check                                   base top           second revision
======================================  =================  =================
bench, 16 runs                          pass               pass
coverage                                pass               pass
mutants, all / control                  26 of 30, 18 of 20 27 of 30, 16 of 20
clock watch, 12 runs                    pass               pass
clock watch, bad enables                8 of 8 fail as they should
======================================  =================  =================

The new survivors, lane 2's ``ld_ready`` term held at 0 and its cursor term
held at 1, are described in the plan (Mutant survivors); the clock watch's
``no_ready`` and ``always_on`` cases fail on them.

Tree stage and global route
---------------------------

The trunk read the lanes at 415.8 ps with the placement estimate (clean-4:
418.6 ps), and put no delay buffer at the tree's root. The balance, which
reads a global route, set its target at 485.0 ps (clean-4: 454.7 ps) and
added 1,166 buffers (clean-4: 910), among them one BUFx4 between each
lane's gate and its pin. Read from a global route after the tree, the
lanes' groups end at 471.7 to 478.4 ps (clean-4: 433.4 to 440.8 ps) and
the top's between 456 and 496 ps. The gates stand 1.08 um above the lane
edge beside each pin after the legalisation.

Global route: no overflow. Setup at the end of its repair -24.4 ps
(clean-4: -25.0 ps), on the flow's own timing of ``scan_en``, which
sign-off holds by case analysis; hold -8.6 ps on one shift path, which the
repair left (RSZ-0064).

Idle power on the global-route netlist without the top's wires
(``make check-idle-power``, the top's netlist written from
``5_1_grt.odb``): 10.3% (6.592 of 63.895 mW), against 17.1% for clean-4
read the same way. The four lanes' trees draw nothing while idle. The
top's own ungated tree draws 4.1 mW of the 6.6: 1.541 mW in the tree,
1.974 mW in 334 balance buffers and 0.600 mW in 67 delay buffers of the
tree builder.

Lane views against flat timing
------------------------------

Clean-4 met hold at the top (+6.2 ps at FF) on paths that flat timing read
at -6.4 ps, from lane 2's ``u_upreg/b_data`` into the broadcast entries.
We timed the top of clean-4 alone with the lane's fast view and its own
parasitics (OpenSTA, functional SDC) and compared the path with flat
timing. The trunk buffer ``clktrunk_east_2`` drives two lane pins, 57.7 fF
in the view against 36.7 fF flat, where the lane's pin net is resistive
and its root buffer shields the rest. The top's view then has 104.4 ps of
slew at the lane pin, and the lane's arc from its ``clk`` pin to
``up_out[144]`` takes 213.1 ps at that slew, so the data leaves the lane at
320.2 ps; flat, it leaves at about 296 ps. The top's own view therefore
read these hold paths about 24 ps better than flat timing. With the gate,
each lane pin is driven from 1 um away.

Detailed route
--------------

The router ended clean after its passes (27,914 violations after the first,
8,244 after the second, 6,306, 449, 36, 12, 5 and then none; clean-4:
28,139, 8,360, 6,449, 607 and on to none), in about 2 h 30 min at 12
threads, with a CI trial sharing the machine at low priority for its first
hour.

ECO stage
---------

Before its edits the stage read setup -94.4 ps in the flow's own
constraints, where ``scan_en`` is a timed input (sign-off holds it by case
analysis in each mode). It kept 150 threshold swaps, split two nets over
their slew limit and put 15 delay cells before the hold endpoints that the
swaps left (worst -10.4 ps, a shift path into the aligner). Its route then
stopped before its first pass:

   [ERROR DRT-1231] Pin u_broadcast/g_entry\[4\].data\[5\]$_DFF_P_/SE does not have access point

The pin's net (``net11183``, 33 scan enables) was not one that the stage
had touched. A retry that took out that net's wires and routed the level
globally again before the detailed route started over on most nets (23,141
violations after the first pass), and was stopped. Commit 019ef74 gives
each new cell a free site on either side when it is legalised and retries
on the same guides. With it the stage stopped twice more on DRT-1231, on
the same scan enable and then on ``u_store_collect/g_quarter[0]``'s entry
0 bit 45 (``net11036``), so the padding did not remove the cause. The
third route ran, but ended with 172 violations after 64 passes (509 after
the first, 188, 179, then 172 from the fourth on): 107 shorts, most of
them between the two split nets' new branches (``eco_split_*``) and
neighbouring signal nets in the spine's north and the aligner, 34
end-of-line keep-outs, 13 cut spacings, 12 metal spacings and 6
end-of-line spacings. In clean-4 the same stage routed its splits clean in
four passes. The database is therefore not clean, and sign-off's DRC
cannot pass on it.

Own checks on that database
---------------------------

Started on the unclean database just before this record, as far as they had
run (the routing violations change little of the extraction):

* scan shift: pass, the lane's 4 chains of 805 to 806 flops and the top's
  28 chains of 68 to 806;
* four-state reset: pass, 53 control output bits known;
* flat timing: setup -11.5 ps at SS on ``st_data`` (from
  ``u_store_collect/read_pointer``), hold -15.8 ps at FF from lane 2's
  ``u_upreg/b_data`` into the broadcast entries, and hold -1.0 ps at SS;
  clean-4 read -7.6 ps and -6.4 ps on the same paths. The gates did not
  close the lane-to-top hold gap: the balance put a BUFx4 between each gate
  and its lane pin, and the lanes moved against the broadcast entries'
  gated trees.

The clock tree, idle power and both tops' sign-off were still running when
that session ended, and were stopped with it.

ECO stage without the splits
----------------------------

To measure the gated top on a routed database, we ran the ECO stage of
commit 019ef74 again on the same detailed route, with
``MXU_ECO_SPLIT_CELL`` unset (a scratch wrapper around the stage, not a
committed setting), then the final stages and the GDS. It kept the same 150
setup, 6 slew and 3 hold swaps and put in the same 15 delay cells. The
route stopped on DRT-1231 on the same two scan-enable pins as before, and
its third run ended with 16 violations from its second pass to its
64th: 7 shorts, 4 cut spacings, 3 end-of-line keep-outs, one metal and one
end-of-line spacing. Five of them are on ``net11183``, the scan enable whose
route the retry had taken out, against the broadcast entries' clock nets,
and the others between untouched signal nets nearby. The splits were
therefore not the cause. Commit 019ef74's retry routes a taken-out net
among neighbours that the router keeps fixed.

Sign-off and own checks of that database
----------------------------------------

``signoff run signoff/mxu_top.toml`` (5 jobs): SIGNOFF FAIL, 25 passed;
failed mutants, slack, clocks, electrical and levels:

* drc: pass (3 of 3), although the router's own check left 16; lvs, equiv,
  rtl, gatesim, routing, power and ir pass;
* slack: setup -9.4 ps at SS, ``u_load_path/port_tag[0]`` to the enable of
  ``u_load_path/u_buffer_gate/u_cell_1``, 2 of 18,961 endpoints;
* clocks: one register clock pin at 187.3 ps of slew at TT,
  ``u_load_path/u_aligner/align_data[158]``, against 60 ps;
* electrical: 42 pins over the 320 ps slew limit at SS, all on the scan
  enable of the aligner's gate copies, worst 573.1 ps (the net that the
  splits were to serve);
* mutants: 25 of 30 caught in all modules, as in CI (see the plan, Mutant
  survivors);
* levels: the lane's report predates the top's RTL changes.

Own checks on the same database (``make check-...`` in the clone):

======================  =======  ==========================================
check                   result   figure
======================  =======  ==========================================
idle power              pass     11.2% (7.586 of 67.993 mW), limit 15%
clock tree              pass     insertion 492.6 ps, skew 84.7 ps
flat timing             fail     setup -10.3 ps SS (``st_data``), hold
                                 -1.1 ps SS, hold -15.7 ps FF (lane 2 to
                                 the broadcast entries)
scan shift              pass     4 lane chains, 28 top chains
four-state reset        pass     53 control output bits known
SLVT share              pass     29.5% (limit 35%)
utilisation             pass     lane 51.5%, top 34.2%
======================  =======  ==========================================

Idle power breakdown (``make report-idle-power``): of the 7.586 mW idle,
the top's ungated tree draws 2.037 mW, its 334 balance buffers 2.033 mW and
the tree builder's 67 delay buffers 0.715 mW, together 63%; the buffers on
the data inputs 0.954 mW (``ld_data`` 0.866 mW) and leakage 1.086 mW. The
lanes' trees, gates and registers draw nothing while idle.

Lane views against flat timing, again
-------------------------------------

With each lane pin driven from beside it, the gap stayed (hold +7.8 ps in
the top's view, -15.8 ps flat, on lane 2's ``up_out[143]`` into broadcast
entry 6 bit 13), so its cause lies in the view itself. We timed the lane
alone at FF (OpenSTA, the lane's functional SDC as the view session reads
it) and wrote its view again:

* The view's arc from ``clk`` to ``up_out[143]`` is 226.3 ps at 5.76 fF.
  Written without the SDC's 10 fF on every input, it is 213.3 ps, and the
  clock pin's capacitance falls from 24.3 to 14.3 fF. The loads do not act
  through the arc's own output load.
* The lane's own path of that bit is 212.4 ps at its earliest and 219.2 ps
  at its latest at nominal delay; flat, inside the top with the 5% early
  derate, 202.9 ps from the lane pin. The view
  gives one arc, the latest.
* The view's arcs do not change with the lane SDC's derates.

Timed at the top with the new view, the path's hold reads -9.4 ps, and
-11.6 ps with an early derate of 0.94 on the lane's arcs, against -15.8 ps
flat. The rest, about 4 ps, comes from the lane pin's capacitance, which
counts the lane's own clock wire.

Next: the top with the gate copies' scan enables buffered at the tree, the
lane gate delayed ahead of the gate, the new views and derate, and an ECO
route that also takes up the nets left in violation (run lane-gate-3).
