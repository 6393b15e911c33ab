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
