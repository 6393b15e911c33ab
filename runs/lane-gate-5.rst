Run lane-gate-5
===============

The ECO stage of commit 4198990 on run lane-gate-3's detailed route, in a
scratch clone of lane-gate-3. It did not reach a database: the kernel
stopped its second round's route for want of memory, while another top's
ECO session and a lane's detailed route shared the machine. What it read
before that decided the next run.

Change
------

Against run lane-gate-4: the stage holds every pin to 300 ps of slew, a
net that a lane drives takes its buffer beside the lane's pin, a register
clock pin's buffer takes its clock ahead of the leaf buffer, and paths
from input ports keep 20 ps of hold.

What the stage read
-------------------

Round 1 split 16 nets against 4 in lane-gate-4, 12 of them over only the
new 300 ps limit: single loads of ``dist_data``, a net of the aligner's
gate enables (net12515, 10 loads) and lane 1's B bundle bit 6 behind one
buffer at the lane's pin. The clock pin buffer of ``align_data[158]`` now
hangs from the net ahead of its leaf buffer, and the flow's timing put its
arrival at 421.1 ps against 468.9 ps before. Round 1 put 350 delay cells
before hold endpoints, and its route of 374 cells and 672 nets ended clean.

Round 2 read setup -15.0 ps and hold -4.7 ps. Three of the aligner's gate
copies were short (``u_cell_14`` -15.0 ps, ``u_cell_16`` -10.9 ps,
``u_cell_13`` -7.4 ps), where lane-gate-4 met them: each has one balance
buffer below it, which the stage keeps, and a swap cannot help an enable
path that is SLVT already. The buffer of a single-load split stood at the
loads' centre, so a far driver kept the whole wire: an INVx2 of the aligner
reached its new buffer at 420 ps. Round 2 put 216 more delay cells; its
route was stopped 2 minutes in, by the kernel's out-of-memory killer at
30.4 GB.

Fixes in the next commit
------------------------

* A net that only the stage's own 300 ps limit names, within Liberty's
  320 ps, is split only where its driver has 40 ps of setup slack.
* A single buffer of a split stands half way between the driver and its
  loads.
* In a round after the first, a gate enable that is still short and has no
  balance buffer to take gets a buffer of its own ahead of its clock pin,
  where every register below it keeps its margins.

Run lane-gate-6 takes these. A top ECO route (28 GB) beside another top
ECO session and a lane's detailed route (10 GB) did not fit in the
machine's 47 GB.
