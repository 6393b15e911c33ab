Run ring-reset-1
================

Whether a ring reset of the specified minimum length can leave the node to
answer an access with another access's result. The RTL reading was that a
ring reset lowers ``request`` while the ``clk`` side may still raise ``ack``
for the access that the reset cut off. If the synchronized ``ack_ring`` is
still low at the node's first edge out of reset, ``releasing`` clears, the
node takes the next request, and the late acknowledge answers it.

Harness
-------

``tests/ring_reset`` holds the real ``mxu_reset`` and ``mxu_ring_node``
under SymbiYosys with ``multiclock on``. Both clocks toggle freely on the
global clock, so any ratio, drift and stop is allowed, and a bounded task
limits each half period to 1 to 3 steps. Every synchronizer's first stage
takes a changed input either at once or one edge late, chosen at each edge
(a formal-only ``mxu_sync2``). The harness sends reads and writes with 0 or
1 hops and empty slots at will, returns the access number as read data, and
pulses ``ring_rst_n`` at any time for at least a given number of edges.
``rst_n`` stays high.

Each answer that the node puts on the ring after a reset must belong to a
request taken since that reset, carry its transaction number, address and
kind, follow exactly one access made after the take, and carry that
access's number. No request gets two accesses. Where both clocks are bounded
the answer time and the busy time are asserted too.

Results
-------

SBY 0.68, at most three tasks at a time.

=================  ===============================  =================  ======
task               reset length, clocks             result             time
=================  ===============================  =================  ======
unordered          4 ``ring_clk`` and 5 ``clk``     FAIL,              3 s
                   edges in any order, free         answer_access,
                                                    answer_data
unordered_fixed    the same, both clocks at one     FAIL,              4 s
                   period, ideal synchronizers      answer_access,
                                                    answer_kind
fast_clk           the same, ``clk`` at least 5     PASS, abc pdr      57 s
                   times as fast; answer by t+12,
                   taken within 7 edges
short_clk          4 ``ring_clk`` then 3 ``clk``    FAIL               3 s
short_ring         3 ``ring_clk`` then 4 ``clk``    FAIL, one_access   4 s
minimum            4 ``ring_clk`` then 4 ``clk``,   PASS, abc pdr      7 s
                   free clocks
minimum_times      the same, half periods 1 to 3    PASS, abc pdr      13 s
                   steps; answer by t+19, taken
                   by the 16th free edge
answer_late        as minimum_times, answer by      FAIL, answer_time  7 s
                   t+18
busy_late          as minimum_times, taken by the   FAIL, busy_time    9 s
                   15th edge
reached            minimum; covers a read answered  both reached at    2 s
                   after a reset, also after one    step 31
                   that cut a taken request
=================  ===============================  =================  ======

The equal-period counterexample, with rising edges together (R for
``ring_clk``, C for ``clk``)::

  before R1   ring_rst_n falls
  R1          reset not yet through its synchronizer; the node takes a read
  R2          ring_side_rst_n falls
  R3 / C4     request falls, releasing rises / request_clk rises
  R4 / C5     reg_req: the cut-off read is made; ring_rst_n rises after
              4 ring_clk and 5 clk edges low
  R5 / C6     ack rises, since request_clk was still high
  R6 / C7     ring_side_rst_n rises; ack falls
  R7          ack_ring still low, so releasing clears and the node takes
              a new read; ack_ring then rises with the old acknowledge
  R8          an answer for the new read goes into the empty slot with no
              access made for it

With free clocks the same answer carries the cut-off read's data. The
``clk`` count of the old rule does not help, because those edges can all
come before the node drops its request at the 3rd or 4th ``ring_clk`` edge
of the pulse. ``fast_clk`` shows that the old length is enough at the rated
frequencies (``clk`` 9 times as fast), and the bench, which runs at those,
never met the case. Ratios between 4 and 5 were not resolved.

One-off runs outside the make targets (the same files with other
parameters) also found that at the rated frequencies the answer is ready by
t+4 and not always by t+3 (FAIL in 28 s), where the interface gave exactly
t+3. With ideal synchronizers t+3 holds (269 s).

Change
------

The interface's minimum for ``ring_rst_n`` is now 4 ``ring_clk`` edges
followed by 4 ``clk`` edges, each a rising edge that sees the port low, and the
answer at the rated frequencies is ready at t+3 or t+4. The RTL is
unchanged. ``make check-ring-reset`` runs the four passing tasks and
``make check-ring-reset-bad`` the six failing ones, each of which must fail
on the assertion named in ``tests/ring_reset.mk``; both run in CI.

Bench
-----

The bench now follows the same text. A ring reset at the minimum falls at a
random point between two ``ring_clk`` edges and rises once 4 ``ring_clk``
edges and then 4 ``clk`` edges have seen it low (34.3 to 43.1 ns at the rated
clocks, where it was 40 ns). A pulse of both resets also waits for that. An
answer may reach its empty slot at t+3 or t+4, and busy answers are allowed
for 6 cycles after an answer and after the node leaves reset, as the
interface gives. The monitor now wants both ports open within 6 cycles after
``rst_n`` rises (it allowed 9), and every port closed from the 7th edge after
it falls (it checked from the 8th).

Each change was run on the RTL and on broken copies of it (``signoff run
signoff/mxu_top.toml --only bench``, 21 to 24 s each):

==================================  ================  ==================
input                               old bench         new bench
==================================  ================  ==================
RTL                                 PASS              PASS, 16 of 16
one more stage on the ``clk``       PASS              PASS
reset path
two more stages                     PASS              FAIL at the first
                                                      reset, all 12 runs
acknowledge synchronizer of three   not run           PASS (answer at t+4)
stages
four stages (answer at t+5)         not run           FAIL, 6 runs
==================================  ================  ==================

Failure lines::

  BENCH FAIL cycle 86: ports still closed 6 cycles after reset: disp_ready seen 0 ld_ready seen 0
  BENCH FAIL cycle 195: answer to 00107d172869 missed the empty slot 4 cycles after the request

One more reset stage is not caught, and cannot be from the ports: the
interface's 6 cycles allow for a late synchronizer, which simulation never
has, so the RTL opens its ports at cycle 5 and one more stage still meets the
text. The same holds for one more acknowledge stage against t+4. The bench's
coverage stays at 100% of lines and branches, and its mutants at 28 of 30
(19 of 20 in control logic), the same three survivors as before.

The bench runs at the rated clocks only, where the old reset length was
already enough, so it never met the stale answer. It also still judges the
node to be in reset from the 3rd ``ring_clk`` edge of a pulse, one edge
before the interface's 4th.

Not covered: ``rst_n`` and both resets together, and so the error code 1
answers; a synchronizer stage that stays metastable for longer than one
edge; packets of other kinds passing the node.
