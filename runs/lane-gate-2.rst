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

The clock tree, idle power and both tops' sign-off were still running.

Next: find why the scan-enable pins of untouched nets lose their access
(both stops were on ``SE`` pins beside the split scan-enable branches), and
route the split branches without the shorts; then sign off both tops and
measure flat timing and idle power on the routed top.
