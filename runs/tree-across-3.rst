Trial tree-across-3
===================

The top's tree stage and global route on the placement of run release-1,
with the step across the buffer SRAMs on (``MXU_CTS_ACROSS_MACROS = 1``)
and the lanes balanced by the middle of their internal clock paths
(``MXU_CTS_BLOCK_LATENCY = middle``, commits 39942be and a946a74),
in a scratch clone at 2 threads beside release-1's detailed route. It
follows from trial tree-across-2, where the lower target left the lane
pins earlier.

State at this record
--------------------

The tree stage ended (636 balance buffers, against 632 in tree-across-2
and 1,005 in release-1); the global route was running when this record
was written.

* A first start stopped in the tree stage: the middle latency raised an
  error for the buffer SRAMs, which have no block view. The next commit
  leaves such a macro at 0, as before, and the trial was started again.
* The trunk read the lanes at 405.1 ps, against 430.8 ps with the latest
  path, a lane view's earliest and latest paths being 178.3 and 229.7 ps.
* The balance's first rounds read as tree-across-2's, but for four more
  buffers kept in the second round (217 against 213).

Read after the tree stage on each tree-stage database, with placement
parasitics and no derate (so the three compare with each other only):

==============================  ==========  ===============  ==============
figure                          release-1   tree-across-2    this trial
==============================  ==========  ===============  ==============
top registers' latest clock     518.6 ps    497.5 ps         497.5 ps
top registers' mean clock       483.4 ps    459.6 ps         459.6 ps
lane clock pins                 258.3 to    235.9 to         258.3 to
                                260.6 ps    238.2 ps         260.6 ps
top's latest less earliest      260.3 ps    261.6 ps         239.2 ps
lane pin
==============================  ==========  ===============  ==============

With both settings the top's registers come 21 ps earlier and the lanes
stay where release-1 has them, so the estimated gap that the skew through
the hierarchy follows is about 21 ps narrower. The global route, the
detailed route and the flat clock check are still to read it; the
tree-stage estimates of earlier trials moved by up to 30 ps at global
route.
