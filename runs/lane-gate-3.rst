Run lane-gate-3
===============

The top with lane clock gates again, on the flow of commits ccafd88 to
11e5aef, built in a scratch clone from run lane-gate-2's placement (synthesis,
floorplan and placement are unchanged by these commits) at 4 threads up to
global route and 12 router threads. The lane is clean-4's routed lane, with
its three views written again from the changed lane SDC, one corner a
session.

Cause
-----

Run lane-gate-2's routed top failed sign-off on the scan enables of the
aligner's gate copies (up to 573 ps of slew), on a gate enable 9.4 ps short
and on one clock pin's slew, and flat timing read hold -15.7 ps at FF from
lane 2's up bundle into the broadcast entries and setup -10.3 ps on
``st_data``. Its ECO stage did not route clean. The record of lane-gate-2
gives each cause.

Change
------

* Each group of up to 8 clock gate copies on one scan enable net takes it
  through a BUFx4 at the group's centre (``MXU_CTS_GATE_SE_CELL``).
* The balance delays a lane pin behind its lane gate ahead of the gate.
* The lane's views are written without the SDC's port loads; the top's SDC
  derates the lane's arcs early by 0.94; the flow times the top's clk
  outputs 20 ps tighter than the specification's budgets, which sign-off
  reads unchanged.
* The ECO stage leaves scan_en's setup paths out, and routes again the
  nets that its route leaves in violation, at most twice.

Tree stage and global route
---------------------------

The clone step split 17 scan enable nets behind 79 buffers, 73 of which
remain after the repairs. Each lane gate now takes the clock through its
balance buffer and drives its lane pin alone (read from ``5_1_grt.odb``).
The trunk read the lanes at 430.3 ps with the placement estimate and the
top's latest group at 418.4 ps, so the tree's root took no delay buffer.
The balance set its target at 475.7 ps (lane-gate-2: 485.0 ps) and added
999 buffers (1,166). The tree stage's hold repair inserted 1,016 hold
buffers, against 3,677 in lane-gate-2.

Global route: no overflow (29.4% of the resources used). Its repair started
from -48.2 ps and 1,490 endpoints, mostly ``st_data`` under the flow's 20 ps
output margin, and ended with setup met (+0.04 ps); hold -4.1 ps on one
shift path (``u_sequencer/a_slot[1]``, scan enable), which the repair left
(RSZ-0064). The stages took 48 and 24 minutes.

Detailed route
--------------

The router ended clean after 13 passes (36,198 violations after the first,
then 9,815, 7,233, 829, 211, 130, 73, 21, 8, 8, 7, 7 and none) in 2 h 51 min
at 12 threads, with a CI trial sharing the machine at low priority for part of
it.

ECO stage
---------

With scan_en's setup paths left out, the stage read setup -87.2 ps and hold
-14.4 ps in the flow's timing, and its setup list began with the
functional paths: the enables of the aligner's gate copies
(``u_align_gate/u_cell_9`` -87.2 ps, ``u_cell_16`` -73.3 ps) and of the load
path's buffer gate, then ``dist_data`` and ``st_data``. It kept 194 setup,
6 slew and 235 hold swaps, split three nets of the aligner (the largest, 80
loads behind 4 buffers) and put 179 delay cells before hold endpoints, 135
of them in the broadcast entries, which the lane's new views and derate now
show. The route of the 185 new cells and 361 nets ended clean after 7
passes (3,219 violations after the first), with no pin without access
point, and the stage took 18 minutes. Five gate enables stayed short in
the flow's timing, worst ``u_cell_9`` at -74.0 ps and ``u_cell_16`` at
-73.3 ps, since a swap cannot help a path that is SLVT already.

Own checks
----------

On the routed top (``make check-...`` in the clone, run lane-gate-2's
figures in brackets):

======================  =======  ==========================================
check                   result   figure
======================  =======  ==========================================
idle power              pass     11.1% (7.560 of 67.997 mW) [11.2%]
clock tree              pass     insertion 493.1 ps, skew 97.6 ps [492.6,
                                 84.7]
flat timing             fail     setup -40.2 ps SS (the load path's buffer
                                 gate enable, as sign-off), hold -4.6 ps
                                 FF (lane 2's up bundle into the store
                                 collect and broadcast entries) [-10.3,
                                 -15.7]; shift met
scan shift              pass     4 lane chains, 28 top chains
four-state reset        pass     53 control output bits known
SLVT share              pass     29.1% (limit 35%)
utilisation             pass     lane 51.5%, top 34.5%
======================  =======  ==========================================

The lane-to-top hold gap fell from 23 ps to about 11 ps: the ECO stage
left these endpoints at its 6 ps margin in the top's view, and flat timing
reads -4.6 ps.

Sign-off
--------

``signoff run signoff/mxu_top.toml`` (8 jobs) on the routed top, with the
bench of commit c744bd0: SIGNOFF FAIL, 25 passed; failed slack, clocks,
electrical, levels and record.

* slack: setup -40.2 ps at SS, ``u_load_path/port_tag[0]`` to the enable of
  ``u_load_path/u_buffer_gate/u_cell``, 3 of 18,961 endpoints (lane-gate-2:
  -9.4 ps on the copy ``u_cell_1``); hold -2.2 ps at FF in both modes,
  ``u_load_path/u_aligner/hold_data[331]`` to ``hold_data[332]``'s scan
  input, 6 endpoints;
* clocks: ``u_load_path/u_aligner/align_data[158]``'s clock pin at 125.4 ps
  of slew at TT against 60 ps, the same single pin as in lane-gate-2
  (187.3 ps there);
* electrical: 17 pins at FF between 320 and 324.3 ps of slew, in the
  aligner, and one in the broadcast at SS at 320.8 ps, against 320 ps
  (lane-gate-2: 42 pins, up to 573.1 ps, on the gate copies' scan
  enables);
* levels and record: the clone's lane has no sign-off run of its own with
  its new views, so the top's power counts without the lanes (28.4 mW) and
  its figures differ from those recorded for clean-4;
* mutants: 29 of 30 and 19 of 20 (the align register's hold term set
  aside); drc, lvs, equiv, rtl, gatesim, routing, ir and power pass.

What is left
------------

The gate enables of the load path: the buffer gate at -40.2 ps at sign-off
and the aligner's copies, which the ECO stage's timing read at up to -74
ps. In the sign-off path the launching register ``port_tag[0]``, behind
the load port's gate copy ``u_cell_16``, sees its clock at 466 ps, after
five delay buffers of the tree builder and two balance buffers, while the
buffer gate ``u_buffer_gate/u_cell`` sees it at 193 ps, four buffers from
the pin. The 13 cells of the enable logic (740 ps) then have 273 ps less
than a cycle. No balance buffer stands ahead of that gate. The balance
puts a gate's delay below the gate when its enable has more than 60 ps of
slack at the tree stage (``MXU_CTS_BELOW_SLACK``); we did not read which
case this gate took, nor its enable's slack then. The aligner also holds the one clock pin over
60 ps and the pins just over the slew limit. The lane-to-top hold gap of
about 11 ps needs a margin of that size at the top, or views that carry
the earliest path.
