The second rebuild
==================

Run clean-2 is ``make signoff`` in the folder of run clean-1, at commit
7e67a88, so that each stage restarts only where its inputs changed. Two
changes reach the flow: the threshold ECO's hold step (both levels) and
the top's denser grid of trial ir-1 (M8 6.4, M9 8.4, M7 7.2 um pitch). The
lane restarts at its ECO stage, and its new views restart the top from
synthesis. The top's shift SDC holds ``scan_en`` at 1.

The lane
--------

The lane's ECO read::

   eco: before, worst setup -11.2 ps, worst hold -3.6 ps
   eco: 29 endpoints under 5 ps of setup slack
   eco: 31 setup swaps kept of 31
   eco: 0 slew swaps
   eco: 2 endpoints under 2 ps of hold slack
   eco: 2 hold swaps
   eco: after, worst setup 2.0 ps, worst hold -1.2 ps

Sign-off read SIGNOFF OPEN, 24 checks passed: hold -1.2 ps at FF in both
modes on one input path (``dn_in[56]`` to ``u_bqueue/port_data[56]``,
-3.6 ps in clean-1), the same 8 clock pins over 60 ps at TT (worst
91.9 ps), and no record row yet.

The top
-------

The lane's new views restarted the top from synthesis: 2 h (7,196 s) to
GDS. Global routing ended with no overflow (28.4% of resources, M7 at
12.8% with the denser straps) and, after its repair, -0.3 ps of setup and
506 hold buffers (-53.4 ps and 2,711 in clean-1). Detailed routing took
1 h 14 min at 12 threads and 28.2 GB: 32,139, 7,540, 6,207, 356, 25, 3, 3
and 0 violations. The ECO read::

   eco: before, worst setup -50.3 ps, worst hold 4.5 ps
   eco: 172 endpoints under 5 ps of setup slack
   eco: 117 setup swaps kept of 117
   eco: 4 slew swaps
   eco: 0 endpoints under 2 ps of hold slack

and the flow's final report -8.8 ps, TNS -76.0 ps.

Sign-off (``runs/excerpts/mxu_top_clean2_signoff.txt``) passed 23 checks,
among them IR, DRC, LVS, equivalence, gate-level runs, power, mutants,
crossings, constrained and exceptions with the shift SDC that holds
``scan_en``. ir and clocks failed only on the rows that the commit's
pending list still held for them; those rows are gone. Open:

* slack: setup -8.8 ps at SS on 2 endpoints, ``u_load_path/port_tag[0]``
  to the enable of the aligner's clock gate ``u_align_gate``, whose clock
  pin is reached ahead of its registers. Hold and the outputs are met.
* electrical: 2 pins at 326.9 ps against 320 ps, inside the aligner.
* levels (the lane's run is OPEN) and record.

The static drop is 1.72% on VDD and 1.65% on VSS at the planned bumps,
against 2.0%, where trial ir-1's model read 1.82% and 1.71%: the grid
change closes the top's IR check. The same lane and the same sources
otherwise gave a top that differs from clean-1's in every stage after
synthesis, so how much of the timing gain comes from the lane's hold
swaps (its new views) and how much from the grid's routing is not known.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - clean-2
     - clean-1
   * - scan shift
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - flat timing
     - fail: setup -13.5 ps and hold -9.8 ps at SS, hold -13.0 ps at FF, functional mode; shift met
     - setup -52.1 ps, hold -24.5 ps
   * - clock tree
     - fail: insertion 713.3 ps, skew 112.6 ps (limits 595, 100)
     - 778.4 ps, 179.2 ps
   * - clock-pin slew
     - pass (no limit set)
     - pass
   * - SLVT share
     - pass: 27.9% in all, 30.8% lane, 21.8% top
     - 28.4%
   * - utilisation
     - pass: lane 50.8%, top 33.5%
     - 50.8%, 33.9%
   * - idle power
     - fail: 17.7% (11.445 of 64.500 mW)
     - 18.0%

``make signoff`` ended with 7 steps passed and 5 failed: both sign-off
runs (the lane OPEN, the top failing only on its two stale pending rows),
flat timing, the clock tree and idle power. Picture:
``runs/pictures/mxu_top_clean2.png``.
