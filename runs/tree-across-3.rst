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

The trial was still in its tree stage when this record was written, so
nothing below decides anything yet.

* A first start stopped in the tree stage: the middle latency raised an
  error for the buffer SRAMs, which have no block view. The next commit
  leaves such a macro at 0, as before, and the trial was started again.
* The trunk read the lanes at 405.1 ps, against 430.8 ps with the latest
  path, a lane view's earliest and latest paths being 178.3 and 229.7 ps.
* The balance's first rounds read as tree-across-2's, but for four more
  buffers kept in the second round (217 against 213).

Its tree-stage and global-route figures are to be compared with
tree-across-2's and release-1's in the same terms.
