Galingale-MXU integration notes
===============================

These notes are for the team that places the MXU beside the core's issue stage
and the L1 data cache. They state what the block needs from its neighbours
beyond the port list in the interface note.

Port timing reference
---------------------

The port budgets count from the mean arrival of ``clk`` at the block's own
registers, not from the ``clk`` pin. This is the same as timing the ports
against a virtual clock that carries the block's insertion delay. The
registers outside the block that launch into ``disp_``, ``ld_``, ``cmpl_ready``
and ``st_ready``, and those that capture ``disp_ready``, ``cmpl_``, ``ld_ready``
and ``st_``, must therefore be clocked with that same latency. If they were
balanced to the ``clk`` pin instead, store data would need about 541 + 555 +
35 ps before any clock-to-output delay, which is more than the period, and the
512 load inputs would need hold delay for the whole insertion.

=========  ===================================  ==============================
corner     mean ``clk`` latency to registers    source
=========  ===================================  ==============================
SS         not measured yet                     the routed top
FF         not measured yet                     the routed top
=========  ===================================  ==============================

Ring ports are timed against ``ring_clk`` with 4 ns budgets, and the same
latency rule applies to them.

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
``ring_clk`` cycles, and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Both
clocks must run during reset, because every register takes its reset on a
clock edge.

Scan
----

``scan_en`` is held at 0 in functional mode. Chains 0 to 15 run through the
lanes, chain ``4k + i`` through chain ``i`` of lane ``k``. Chains 16 to 26 run
through the top's ``clk`` registers and chain 27 through the ring node. In
shift mode both clocks run at 10 ns. ``scan_en`` may change only while both clocks are
stopped: the shift mode is timed with it held at 1, and its edges into
either domain are not timed, since it feeds the registers of both.

Power
-----

The block's supplies are fed from bumps on a 50 um pitch for each rail, with
16 um pads over the M9 straps. The static drop budget is 3% of the supply,
shared as 1.0% inside the lane and 2.0% at the top.
