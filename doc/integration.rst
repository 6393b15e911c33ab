Galingale-MXU integration notes
===============================

These notes are for the team that places the MXU beside the core's issue stage
and the L1 data cache. They state what the block needs from its neighbours
beyond the port list in the interface note (Galingale-MXU interface, Ports).

Hand-off views
--------------

``make views`` collects the views of one revision (``REV``, ``base`` by
default) from its routed levels into ``build/views-REV``. It stops with the
name of the first missing input before it writes a file.

=============================================  ====================================================
file                                           content
=============================================  ====================================================
``mxu_top.gds``                                the block's layout, with the lanes' layout merged in
``mxu_lane.gds``, ``mxu_lane.lef``             the lane's layout and abstract
``mxu_lane_slow.lib``, ``_typ``, ``_fast``     the lane's timing model at SS, TT and FF
``mxu_top.v``, ``mxu_lane.v``                  the routed netlists, without physical-only cells
``mxu_top_slow.spef``, ``_typ``, ``_fast``     the top's parasitics, the lanes as blocks
``mxu_lane_slow.spef``, ``_typ``, ``_fast``    the lane's parasitics
``mxu_top_func.sdc``, ``_shift``               the top's constraints by mode, as committed
``mxu_lane_func.sdc``, ``_shift``              the lane's constraints by mode, as committed
=============================================  ====================================================

The Liberty views are real corners, each written in a session of its own
from the kit's SS, TT or FF cells. The parasitics are not. The kit has one
OpenRCX rules file with a single model, so the three SPEF files of a level
hold the same extraction. In run clean-2 it equalled the flow's own
``6_final.spef`` of each level.

The SDCs source the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. On a routed level, set ``clock_tree_built`` to 1 before
reading them, so that the budgets count from the built tree. The functional
SDC holds ``scan_en`` at 0 only where ``SIGNOFF_MODE`` is set.

The views of both revisions follow from their routed levels
(``build/mxu_LEVEL-base`` and ``build/mxu_LEVEL-eco``). Run clean-4 built
and signed off all four, and ``make views`` collected the 18 files of each
revision from them; run release-3 built and signed off all four again from
a clean checkout, and run release-5 signed off the present layouts, which
``make views`` collects.

Port timing reference
---------------------

The port budgets count from the mean arrival of ``clk`` at the block's own
registers, not from the ``clk`` pin. Each SDC takes its reference from
``at_mean_arrival``, which names the register clock pin nearest that mean at
every corner as the reference pin of each port delay. This is the same as
timing the ports against a virtual clock that carries the block's insertion
delay.

=======================================  =====  ======  ============
ports                                    dir    budget  clock
=======================================  =====  ======  ============
``disp_valid``, ``disp_uop``             in     500 ps  ``clk``
``disp_ready``                           out    500 ps  ``clk``
``cmpl_valid``, ``cmpl_data``            out    450 ps  ``clk``
``cmpl_ready``                           in     450 ps  ``clk``
``ld_valid``, ``ld_tag``, ``ld_data``    in     610 ps  ``clk``
``ld_ready``                             out    610 ps  ``clk``
``st_valid``, ``st_data``                out    555 ps  ``clk``
``st_ready``                             in     555 ps  ``clk``
``ring_in_valid``, ``ring_in_data``      in     4 ns    ``ring_clk``
``ring_out_valid``, ``ring_out_data``    out    4 ns    ``ring_clk``
``scan_in``, ``scan_out``                both   200 ps  own chain's
``scan_en``                              in     200 ps  both
=======================================  =====  ======  ============

An input's budget is the time that the outside takes after the reference
edge, and an output's the time that the outside needs before the next one.
Every data port has a minimum delay of 0 and a 10 fF load, and every input
a BUFx4 driver. In shift mode every port has 4 ns against its own clock. The
resets are asynchronous and bounded by 1,111 ps to their synchronizers.

The registers outside the block that launch into ``disp_``, ``ld_``,
``cmpl_ready`` and ``st_ready``, and those that capture ``disp_ready``,
``cmpl_``, ``ld_ready`` and ``st_``, must therefore be clocked with the
latency below (design review R17), and the ring's neighbours with the
``ring_clk`` latency. If they were balanced to the ``clk`` pin instead, store
data would need 623 + 555 + 35 ps at SS before any clock-to-output delay,
which is more than the period, and the 512 load inputs would need hold delay
for the whole insertion.

The figures below come from run release-5 (commit c96b47d), whose layouts
sign off. They were read with the project's flat clock check (``make
check-clock-tree``: both netlists, the lane's parasitics under each lane
instance, the functional SDC with its derates), one corner a session: at
SS as the check runs, and at FF by the same check with its session set to
the fast corner (``--sessions fast:func``, its own output folder). Each
figure is the late arrival of the rising edge at a register or SRAM clock
pin, with the 5% late derate, in ps. The typical corner was not measured.

======  ======================  ==========================  ===========================
corner  ``clk`` port to the     ``clk`` port to the lanes'  ``ring_clk`` port to the
        top's registers         registers, mean of each     ring registers (mean)
        (mean, range)           lane (range)
======  ======================  ==========================  ===========================
SS      415.8 (393.6 to 431.7)  425.2 to 442.2 (394.9 to    86.4
                                462.1)
FF      268.0 (253.1 to 282.8)  272.7 to 285.8 (248.1 to    51.0
                                303.8)
======  ======================  ==========================  ===========================

The mean over all 21,481 ``clk`` sinks is 426.5 ps at SS and 274.7 ps at
FF. The spread through the hierarchy is 68.5 ps at SS (the plan's limit
is 100 ps) and 55.7 ps at FF. Lanes 0 and 1, west of the spine, sit about
16 ps later than lanes 2 and 3 at SS and 13 ps later at FF. At SS the
latest sink is a register of lane 1's B queue (462.1 ps) and the earliest
an aligner register of the top (393.6 ps). At FF the latest sink is a
store data register of lane 1 (303.8 ps) and the earliest the write clock
of bank 2 in lane 3 (248.1 ps). The second revision's layout reads the same
insertion and skew at SS (462.1 and 68.5 ps); it was not read at FF.

Sign-off of the top takes its port reference from the top's registers
alone (the lanes are blocks there), so its outside registers are balanced
to the first column; its own figure for the top's mean latency is
390.4 ps at SS, from its port-reference registers. Flat timing of the same
layout, through both levels, passes in both modes (setup +0.4 ps at SS,
hold +5.6 ps at FF), after the hold swaps of the top's final stage. The
lane's Liberty views carry its internal latency in their arcs, so a lane
is timed from its ``clk`` pin: its sign-off reads its registers' mean
arrival from that pin at 249.9 ps at SS, 191.9 ps at TT and 160.5 ps at
FF. Flat timing reads lane 1's load port register later than its view
gives, by up to 6.4 ps of hold at FF in release-5; an integrator timing
paths into a lane from its views should keep that margin.

Run lane-gate-6, with the tree of the flow before commit c65370b, read
463.6 ps (437.6 to 513.6) for the top's registers at SS and 300.9 ps at
FF, with the lanes at 425.8 to 427.3 ps at SS and a spread of 118.1 ps.
The tree of the current flow moves a buffer left across a buffer SRAM
back to its loads and balances each lane by the middle of its internal
paths. In run release-3, the first build with that tree, the top's
registers came about 19 ps earlier than in lane-gate-6 and the lanes 21
to 32 ps later at SS; the tree is the main change in the clock's path,
though the two builds differ elsewhere too.

Lane placement
--------------

The lane partition is one hardened block placed four times. ``u_lane0`` and
``u_lane1`` are placed R0 west of the spine and ``u_lane2`` and ``u_lane3`` MY
east of it, so that every bank column faces the spine. The outer lanes are
reached only through the inner lanes' feedthroughs. Their own ``fwd_in`` and
``bwd_in`` are tied to 0 and their ``fwd_out`` and ``bwd_out`` are left open.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and may be driven from any
source. ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4
``ring_clk`` cycles, and ``ring_rst_n`` over at least 4 ``ring_clk`` edges and
then 4 ``clk`` edges. Both clocks must run during either reset, because every
register takes its reset on a clock edge. What each reset clears and when
the ports take transfers again is in the interface note (Resets).

Scan
----

Chains 0 to 15 run through the lanes, chain ``4k + i`` through chain ``i`` of
lane ``k``. Chains 16 to 26 run through the top's ``clk`` registers and chain
27 through the ring node. Their lengths and output polarity are in the
interface note (Scan). The routed netlists of runs clean-4, release-3 and
release-5 have those lengths (``make check-scan``: the lane's 4 chains of 805 to 806 flops, the
top's 28 chains of 68 to 806). The shift mode has these rules:

* ``scan_en`` is 0 in functional mode, and sign-off times that mode with it
  held at 0.
* In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every clock
  gate takes ``scan_en`` as its test enable, so every scan flip-flop is
  clocked while it shifts.
* ``scan_en`` may change only while both clocks are stopped. It feeds the
  registers of both domains, and sign-off holds it constant in each mode, so
  its edges are never timed.
* No chain crosses between ``clk`` and ``ring_clk``, so the two clocks need
  no phase relation while they shift.

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, and it is fed
at bump sites on them. Each rail has 21 bumps in 7 columns and 3 rows, 50.4 um
apart both ways, each a 16 um pad along its strap. Coordinates are the pad
centres from the die's lower left corner:

=======  ======================================  ====================
rail     columns, x (um)                         rows, y (um)
=======  ======================================  ====================
``VDD``  10.04 + 50.4 n for n = 0 to 6           31.14, 81.54, 131.94
``VSS``  32.04 + 50.4 n for n = 0 to 6           31.14, 81.54, 131.94
=======  ======================================  ====================

The lane's supply pins are its M6 straps, on which the top's M7 straps land.
The specification's static drop limit of 3% is shared between the levels,
since their drops add:

=======  =====  ==============================  =======
level    share  signed off at                   run
=======  =====  ==============================  =======
lane     1.0%   0.23% on VDD, 0.23% on VSS      release-5
top      2.0%   1.43% on VDD, 1.37% on VSS      release-5
=======  =====  ==============================  =======

Both figures are conservative. Sign-off counts each register-file bank at
7.98 mW, its Liberty power plus the 3 mW that the limits add for a macro,
where the specification takes 3 mW a bank.

Register ring
-------------

The ring node sits on the north edge, in the ``ring_clk`` domain. The ring is
a valid-only slotted ring. The node registers every slot, passes it on one
``ring_clk`` cycle later and answers the requests addressed to it in the
first empty slot. A ring master must retry an answer with error code 2
(busy), and gets error code 1 while the ``clk`` domain is in reset. An access
completes in at most 12 ``ring_clk`` cycles while empty slots pass the node.
The packet format, the registers and every rule are in the interface note
(Register ring).

Estimates
---------

The kit's SRAMs have a typical view only, which the flow and sign-off read at
every corner with a 10% derate. These figures rest on it and are estimates:

* setup and hold at SS and FF on paths into and out of the lanes' banks and
  the top's return buffers, in both levels' sign-off
* the clock latencies above at SS and FF, as far as the SRAMs' clock pins
  load the tree
* the static drop of both levels and the power figures, which take the
  SRAMs' power from that view

Second revision
---------------

The second revision changes only the lane's bank write arbiter (the plan's
Second revision). Ports, pin positions, SDCs and budgets are those of the
base, and the macros, the clock tree and the top are frozen, so only the
lane's views change, and the top's GDS through the lane's layout merged
into it. At the ports the two revisions differ in when ``ld_ready`` falls
and in the cost of a write contest:

================================  ================================  ==========================================
                                  base                              second revision
================================  ================================  ==========================================
lane ``ld_ready``                 never falls outside reset         falls for the line offered on a
                                                                    writeback's turn, the cycle after it lost
                                                                    two in a row, whatever the line's banks
block ``ld_ready``                low for each return buffer        also low while the spine drains the lines
                                  drain read                        that it buffered for a withheld lane
load line, port register to       1 cycle, always                   mean 1.000 in the sustained workload,
bank write                                                          up to 1.235 mean and 3 cycles worst in
                                                                    the directed runs
writeback behind 12 lines in its  first completion 8 cycles late    first 2 and second 4 cycles late
banks (write contest)
MAC throughput, sustained         100.0%                            100.0%
================================  ================================  ==========================================

The latencies are from ``make check-lane-watch`` at commit 68a603e (the
plan's Load latency, which gives them for each run), the contest and
throughput from the bench's ``test=conflict`` and ``test=workload``. No line
waits in the sustained workload. Where one waits, it is still written no
later than a chained read of it needs it.
The second revision's top is the base's layout and its lane keeps the
base's tree. Its sign-off in run release-5 read SIGNOFF PASS with the
same slack as the base (setup +6.4 ps at SS, hold +6.4 ps at FF) and a
drop of 1.43% on VDD and 1.37% on VSS, and its flat clock check read
68.5 ps of skew at SS, as the base's.
