Trial eco-launch-1
==================

The top's ECO stage of commit f337262 on the detailed route of trial
tree-across-3 (``runs/tree-across-3.rst``), in a scratch copy of that
trial's build, then the finish stage and sign-off's timing group
(``signoff run signoff/mxu_top.toml --only timing``, its own ``--out``).
Router threads: 6, beside the release build's lane.

Cause
-----

In tree-across-3 the stage's setup swaps ended the second round with
``u_load_path/u_aligner/dist_data[177]`` 1.6 ps short in the stage's own
view (sign-off: -3.6 ps), every logic cell of its worst path already on
SLVT and its launching register, ``align_offset[3]``, still on LVT. The
stage never swapped a launching register for setup: it takes a path's
cells from the path's points, which begin at the register's output pin
(checked on the routed lane with the same query: the first point of a
register-to-register path is the launching register's ``QN``). No setup
swap of a register appears in any earlier ECO log.

Change
------

``eco_path_cells`` now appends the launching register, with its
clock-to-output delay, after the path's logic cells, so that a register
goes to SLVT only where its path has no slower logic cell left. Paths from
a port or an SRAM are as before. The hold step's cell list is unchanged
(logic only).

The trial ran the stage before a correction to the delay that the log
prints for the register (it printed the difference between the rising and
falling arrival at the register's output, -0.8 and 0.0 ps); the choice of
cells is the same in both versions, since the register is appended last
whatever its delay. The committed version was checked on the routed lane:
70.4 ps for a ``SDFHx1_ASAP7_75t_L`` launching at 197.5 ps, as
``report_checks`` shows.

Result
------

==============================  =====================  =====================
figure                          tree-across-3          this trial
==============================  =====================  =====================
round 1 setup swaps             156                    114 (one register)
round 1 worst setup after       +2.7 ps                +4.9 ps
round 2 worst setup before      -15.2 ps               -14.0 ps
``dist_data[177]``, round 2     -11.6 to -1.6 ps       -13.0 to +11.3 ps
                                                       (``align_offset[3]``
                                                       to SLVT)
round 2 setup swaps             15                     19 (one register)
stage time                      50 min (8 threads)     69 min (6 threads,
                                                       beside the lane's
                                                       route)
sign-off setup, SS              -3.6 ps                +6.3 ps
sign-off hold, FF               +6.2 ps                +5.9 ps
sign-off timing group           slack failed           8 passed
==============================  =====================  =====================

The first round made 114 swaps against 156, one of them the register
``u_store_collect/read_pointer[0]`` (for ``st_data[188]``); the
difference was not broken down by endpoint. The worst setup paths at sign-off now
run from ``align_offset[1]`` and ``align_offset[0]`` to ``dist_data[43]``,
``[331]`` and ``[323]`` (+6.3 to +7.2 ps). Both rounds routed clean
(0 violations).

Seen and left
-------------

* After the second round's splits, before their route, the stage's own
  view read a worst setup of -640.7 ps (tree-across-3: -1.6 ps). That
  round split one net more than tree-across-3, ``net10079`` (four loads);
  the likely cause, not checked, is that net's extracted wire, which
  stays in the timer's view until the route. The route and sign-off read
  +6.3 ps. The stage acts on that figure only in its hold
  buffer step, which would leave out a buffer on such a path.
* Only the timing group was run on this trial: its DRC, LVS and the other
  groups were not, and its figures were not recorded.
