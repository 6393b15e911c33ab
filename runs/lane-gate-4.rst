Run lane-gate-4
===============

The ECO stage again, in two rounds, on run lane-gate-3's detailed route, in
a scratch clone of lane-gate-3 with an early form of the ECO of commit
371cd6f (no slew margin, no buffer at a lane's output, and a clock pin
buffer on the leaf net itself). The lane is clean-4's routed lane with the
views of lane-gate-3.

Cause
-----

Run lane-gate-3 failed sign-off on a gate enable (the load path's buffer
gate, -40.2 ps), on one clock pin's slew (125.4 ps), on 18 pins just over
the slew limit, and on levels and record. Its record gives each cause:
nine balance buffers below the buffer gate and none ahead of it, a
register 38 um from its leaf buffer on a detoured wire, one BUFx10 over 65
aligner loads that met the limit at SS and missed it at FF, and lane-to-top
hold paths that met the ECO's 6 ps margin before its route and came out
1.3 ps short after it.

Change
------

* A gate whose enable is short takes balance buffers from the head of the
  chain below it, ahead of its clock pin.
* Slew repair at FF as well as SS; a register clock pin over 55 ps at SS
  gets a buffer of its own.
* A hold delay cell grows to HB2, HB3 or HB4 where HB1 is not enough, and
  paths from macros keep 10 ps of hold.
* A second round extracts the routed result and repairs what is still
  short.

ECO stage
---------

Round 1 read setup -87.2 ps and hold -14.4 ps. The buffer gate's copies
took 3 and 2 of their 9 balance buffers ahead (67.1 and 46.1 ps); the
aligner's gate copies have at most one buffer below them and kept it. The
round kept 193 setup, 7 slew and 302 hold swaps, split 4 nets (the BUFx10's
65 loads behind 3 buffers), buffered the clock pin of
``u_load_path/u_aligner/align_data[158]`` (137.2 to 12.5 ps in the flow's
timing) and put 307 delay cells before hold endpoints. Its route of 317
cells and 591 nets ended clean.

Round 2 read setup -1.9 ps and hold -20.3 ps, the worst on
``align_data[158]``'s scan input, whose register the new clock buffer had
made later. It kept 8 setup and 132 hold swaps and 123 delay cells, and
its route of 205 nets ended clean. The stage took 42 minutes.

Sign-off
--------

The clone's lane first: ``signoff run signoff/mxu_lane.toml`` read SIGNOFF
FAIL, 28 passed, only record failing (power 32.657 mW against the 39.631
recorded from clean-4; we did not trace the difference). With ``--record``
it read SIGNOFF PASS, 28 passed.

The top, ``signoff run signoff/mxu_top.toml`` (8 jobs): SIGNOFF FAIL, 28
passed; failed electrical and record.

* slack passes: setup +3.2 ps, hold +2.5 ps (lane-gate-3: -40.2 and
  -2.2 ps);
* clocks pass: no register clock pin over 60 ps at TT;
* levels passes, since the lane's own run passes;
* electrical: 3 pins at SS from 320.2 to 322.7 ps against 320 ps, all on
  lane 1's B bundle, which runs 80 um from the lane's pin to the broadcast
  entries (``u_broadcast/_5096_/A1`` 322.7 ps). The flow's timing read them
  just under the limit, so the ECO did not see them;
* record: power 159.01 mW (each lane now counts with its own run's
  32.66 mW) and wire length 583,990 um against the figures recorded from
  clean-4;
* mutants 29 of 30 and 19 of 20, drc, lvs, equiv, rtl, gatesim, ir and
  power pass.

Own checks
----------

======================  =======  ==========================================
check                   result   figure
======================  =======  ==========================================
idle power              pass     11.1% (7.573 of 67.991 mW)
clock tree              fail     skew 116.1 ps (limit 100), insertion
                                 511.4 ps at ``align_data[158]``, behind
                                 the new clock buffer; earliest lane 0's
                                 bank 2 write clock
flat timing             fail     setup +3.2 ps; hold -2.9 ps at FF, from
                                 input ports (``disp_uop[34]`` to
                                 ``u_sequencer/hold_uop[34]``) and -1.1 ps
                                 from lane 2 to the store collect
scan shift              pass     4 lane chains, 28 top chains
four-state reset        pass     53 control output bits
SLVT share              pass     29.0%
utilisation             pass     lane 51.5%, top 34.5%
======================  =======  ==========================================

What is left, and the fixes in commit 371cd6f
---------------------------------------------

* The clock pin buffer on the leaf net added about 18 ps to its register,
  which became the latest of the level. The buffer now takes its clock from
  the net ahead of the leaf buffer, in that buffer's place.
* The flow's extraction reads slews up to 1% under sign-off's: the ECO
  holds every pin to 300 ps, and a net that a lane drives takes one buffer
  beside the lane's pin.
* Flat timing counts the port budgets from the mean arrival of all the
  block's registers, lanes included, which at FF lies about 17 ps ahead of
  the top's own: ``disp_uop[34]`` read +14.3 ps of hold at the top and
  -2.9 ps flat. Paths from input ports keep 20 ps of hold in the ECO.

Run lane-gate-5 takes these on lane-gate-3's route.
