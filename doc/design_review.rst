Galingale-MXU design review
===========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now in
the plan or the reason for none, and the bench run, test or flow run that
covers it. Bench runs are named by their plusargs. The area, aspect ratio, pin
pitch, port budget and IR split figures were recomputed and closed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The cache returns line 1 of a load, then line 0, then a steady stream.
       Line 1 is buffered, every later line counts as out of order and is
       written to the buffer, and each write beats the drain, so nothing
       reaches the lanes for up to 62 cycles.
     - high
     - Aligned lines go to the lanes in any order. A buffered line that is
       next wins the buffer port over a write, with ``ld_ready`` low for that
       cycle.
     - bench ``test=reorder``; load-return Murphi model
   * - R2
     - A register loaded at a byte offset spans 9 lines, and line 8 of one
       load took the first tag of the next.
     - high
     - A 64-tag circular window in dispatch order, 8 or 9 tags a load, the
       tag base in the micro-op, ``disp_ready`` low when 9 tags are not free.
     - bench ``test=window``
   * - R3
     - Two misaligned loads return A0, B0, A1, B1, and B0 replaces A0 in the
       single alignment register.
     - high
     - Only the oldest misaligned load in flight bypasses and holds its
       previous line. The others are buffered and drained in line order.
     - bench ``test=reorder``; load-return Murphi model
   * - R4
     - ``C(v8) += A(v0) B(v1)`` then ``C(v8) += A(v2) B(v3)``: the second reads
       the old C before the first has written it back.
     - high
     - Destination lines stay pending from dispatch until every lane reports
       the writeback. Reads, stores and loads of them wait.
     - bench ``test=hazards``; sequencer Murphi model
   * - R5
     - Lane 3 holds a step after a lost writeback while lane 1 has already
       broadcast the next B group, which then replaces the one lane 3 needs.
     - high
     - Each lane queues broadcast B groups beside its commands. The spine
       reorders B groups by sequence number. Store collect keeps a FIFO per
       lane quarter.
     - bench ``test=conflict``
   * - R6
     - A store of 8 beats with ``st_ready`` low from beat 1 overflows a
       2-entry skid.
     - high
     - Store reads issue only against 8 beat credits held in the spine.
     - bench ``test=stalls``
   * - R7
     - Holding the two lines in flight when a lane must make a load wait costs
       about 540 cells, against 300 for the ECO.
     - high
     - The base revision already has two skid entries at the lane's load
       port, kept through synthesis, and the distribution stage holds on any
       lane's ready.
     - load port test with the grant withheld; netlist check of the skid
   * - R8
     - 25 ps driving cell, 300 ps to the lane pin and 270 ps in the lane give
       625 ps with the 5% derate, over the 595 ps limit.
     - high
     - Top to lane pin at most 240 ps and lane at most 250 ps, 541 ps with
       derate.
     - ``make check-clock-tree``, flat from the ``clk`` port. The first
       routed pass misses it (662 ps, 198 ps skew, record First routed pass).
   * - R9
     - ``rst_n`` clears the acknowledge of a ring access 4.3 ns after it rose.
       The ring side misses the pulse, and the access is done twice or
       returns a cleared answer.
     - medium
     - The acknowledge and answer clear only after the request falls. The
       ``clk`` reset state is synchronized into the ring domain, where it
       gives error answers. ``rst_n``'s minimum length covers the handshake.
     - bench ``test=resets``
   * - R10
     - A store beat sits behind a closed clock gate when ``rst_n`` asserts, so
       its valid flip-flop never sees the reset.
     - medium
     - The clock gate wrapper ORs its domain's reset into the enable.
     - bench ``test=resets``
   * - R11
     - About 1,700 of some 11,000 flip-flops in port registers were ungated,
       against the 90% gated share at idle.
     - medium
     - Port and up-bundle registers are gated on their valids.
     - gated-register count after synthesis; idle power script
   * - R12
     - The kit's register file model has one address and ORs write data, so
       no netlist binds to it.
     - medium
     - Own models of both macros with the kit's pin names, returning X for
       an entry read and written in one cycle.
     - gate-level runs of the whole bench

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - A store of v4 is held by ``st_ready`` low, then an aligned load into v4
       returns and overwrites v4 before the store has read it. Matrix sources,
       queued destinations and two loads into one register fail the same way.
     - high
     - A load's lines may enter the lanes only while no older micro-op still
       reads or writes its register, checked from dispatch.
     - bench ``test=hazards``; sequencer Murphi model
   * - R14
     - A younger load's line waits in the shared load pipeline for a pending
       destination, and the older load that would release it cannot enter.
     - high
     - A line that may not write yet goes into the return buffer at its tag's
       entry and never waits in the shared pipeline.
     - bench ``test=hazards``; load-return Murphi model
   * - R15
     - In the second revision one lane delays a line after the scoreboard has
       marked it, and a chained read in that lane overtakes the line.
     - high
     - A line counts as written when it leaves the distribution register,
       which every lane then holds in its port register or skid. A lane holds
       a read whose entry matches a line still in its port register or skid.
     - load port test with the grant withheld; sequencer Murphi model;
       the second revision's bench ``test=reorder``
   * - R16
     - The base revision never stalls a load, so synthesis can remove the
       skid and ready logic that the second revision needs.
     - high
     - The load port and the write arbiter are separate kept modules with the
       grant as a port between them.
     - netlist check of the skid; load port test with the grant withheld
   * - R17
     - Port delays referenced to the ``clk`` pin need more than the period for
       store data and the whole insertion as hold on the load inputs.
     - high
     - Port budgets count from the mean clock arrival at the registers, and
       the integration notes give that latency as a balancing requirement for
       the neighbouring registers.
     - timing sign-off of the port budgets; integration notes

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - A load line needs the write ports of two banks. If the second
       revision's arbiter counted lost cycles per bank, writebacks to the two
       banks in turn could withhold the line four cycles in a row, and the
       two skid entries would overflow.
     - high
     - The second revision's guarantee is stated for the load line as a
       whole: at most two withheld cycles in a row, then the line is written.
     - load port test (``make check-ldport``); the second revision's bench
       ``test=conflict``; the lane watcher (``make check-lane-watch``)
   * - R19
     - In a steady stream a command carries the A read of step ``s`` and
       the B read of step ``s + 5``. With ``vs1 - vs2`` odd the two fall in
       one bank of the lane that holds B at some steps, and a stream of such
       operations ran at 73 to 82% of peak in a directed test.
     - medium
     - None in the RTL yet. The interface states the lost cycle, and the
       workload chooses registers whose groups do not collide.
     - bench ``test=conflict`` checks the results, not the rate

Clock structure review
----------------------

The clock plan of the closure pass (plan, Clocks) was reviewed against the
requirements, the plan's Floorplan, Power and Scan sections, and the kit's
Liberty. The reviewer recomputed the budgets from the cell delays at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The lanes' trunk and the top's tree share only the ``clk`` pin, so the
       5% derate acts on about 470 ps of unshared latency on each side. A
       boundary path loses about 47 ps at SS. A lane to top path at FF
       needs about 38 ps of data delay with perfect balance, against 30 to
       32 ps of clock-to-output, so it misses hold unless buffered.
     - high
     - No change to the structure yet. Flat timing reads these paths at SS
       and FF in both modes, and the flow's hold repair at each level sees
       them only through the port budgets. If flat timing misses hold at the
       boundary, the lane's port constraints take a hold margin.
     - own check ``check-flat-timing``
   * - R21
     - The plan gave about 180 ps to a lane pin and 240 to 261 ps inside the
       lane, and said the lanes' registers end near 490 ps. Those figures
       add up to 420 to 441 ps. The 490 ps came from a trial with the lane
       views of an older tree.
     - medium
     - The plan now states each segment with the run that measured it.
     - own check ``check-clock-tree``
   * - R22
     - A lane view written with the clock port's driving cell, or with
       several corners loaded, makes the top balance to a latency 25 ps late
       and read lane outputs late, which hides hold misses at the top.
     - medium
     - Already so: each view is written from the routed lane, one corner a
       session, from an SDC without the driving cell. The plan now says so.
     - the flow's view step; own check ``check-flat-timing``
   * - R23
     - A clone of 64 registers within 40 um driven straight from an ICGx1
       would reach 380 ps of slew at TT.
     - medium
     - The tree builder buffers the output net of every clone, as of every
       gate, so no clone drives its registers alone. Routed trial clk-2 read
       at most 49 ps at a register clock pin at SS.
     - sign-off ``clocks`` (60 ps at TT); own check ``check-clock-slew``
   * - R24
     - The second revision's lost-cycle count must change in every cycle
       with a writeback pending. On a leaf behind a gate that opens only
       for load activity it would miss cycles and grant after one lost
       cycle.
     - medium
     - The second revision's flops go on an ungated register leaf beside the
       arbiter.
     - the second revision's equivalence (``equiv``, ``rtl``) and bench
   * - R25
     - One balance buffer moves a group by 21 to 23 ps at SS, and a buffer
       that overshoots is taken out, so a group 12 to 22 ps early stays.
     - low
     - None. The spread left by the balance is up to one buffer step, which
       the 100 ps skew limit absorbs.
     - own check ``check-clock-tree``
   * - R26
     - The balance decides to put a gate's buffer below the gate from the
       enable's slack in that round. A later round can delay the enable's
       launching registers and eat that slack.
     - low
     - None in the balance. Timing repair runs after the balance, and
       sign-off times every enable.
     - sign-off ``slack``

Lane clock gate review
----------------------

The lane clock gates (plan, Lane clock gates, and the RTL freeze entry)
were reviewed against the requirements, the plan's Clocks, Floorplan and
RTL freeze sections, the RTL of the enable and of the lane, the trunk
script and the clock watch. The reviewer traced each case cycle by cycle
from the RTL, and simulated nothing. It found no cycle in which a lane
register needs an edge while the enable is off: after reset, in scan shift,
on a command, after the last credit, through a matrix operation and its
writeback, on a load line, and on the second revision's withheld lines.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - The plan's mutant text described the earlier enable of trial
       lane-gate-1, with a hold count of two cycles, and its figure of 25 of
       30 came from that enable.
     - high
     - The mutants were run again on this RTL (run lane-gate-2: 26 of 30 at
       the base, 27 of 30 at the second revision) and the text rewritten
       from that run.
     - sign-off ``mutants`` on both tops
   * - R28
     - The hold's explanation in the plan and the enable's comment left out
       the distribution register: a line in the align register reaches the
       lane's port register two edges later, not one. The RTL was right.
     - low
     - Both now name the distribution register step.
     - ``make check-lane-clock-bad``, case ``no_hold``
   * - R29
     - Only the clock watch sees the gates, and it ran by hand. A gate that
       never closes passes the sign-off bench.
     - medium
     - ``check-lane-clock`` is an own check of ``make signoff``; CI runs it
       and ``check-lane-clock-bad``, which ``test-own-checks`` also runs.
     - CI steps ``lane_clock`` and ``lane_clock_bad``
   * - R30
     - No bad case removed the align or the ``ld_ready`` term, and none ran
       on the second revision. The plan gave ``ld_ready`` the skid, which
       the writeback term already covers; its role is the lane's first
       cycle after reset.
     - medium
     - Cases ``no_align``, ``no_ready`` and, on the second revision's
       ``test=conflict``, ``second_no_writeback_no_ready``. The plan's
       table gives ``ld_ready`` its role after reset.
     - ``make check-lane-clock-bad`` (8 cases)
   * - R31
     - The watch's compared state left out the second revision's lost-cycle
       count, which a missed edge could change without reaching a port.
     - low
     - The count is compared in the second revision's build. No bad case
       yet makes it differ, so that part of the compare has not been seen
       to fail.
     - ``make check-lane-clock``
   * - R32
     - The gate adds a stage to each lane's clock. Its delay was not
       measured, and a later lane moves the top's tree root later.
     - medium
     - Measured in run lane-gate-2. With the placement estimate the trunk
       read the lanes at 415.8 ps (clean-4: 418.6 ps) and added no root
       delay; read from a global route after the tree, the lanes end about
       38 ps later than in clean-4, and the balance set the top's target
       30 ps later with 1,166 buffers against 910. Insertion and skew
       through the hierarchy are still to be measured on a clean routed
       top.
     - own checks ``check-clock-tree`` and ``check-flat-timing``; sign-off
       ``slack``
   * - R33
     - The trunk puts each gate 1 um above its lane, inside the row halo
       and off the site grid; only the detailed placement after the tree
       makes it legal, and the plan's Floorplan section does not name the
       gates.
     - low
     - The detailed placement after the tree legalises the gates, and the
       plan's Lane clock gates section names their place.
     - sign-off ``placement``
   * - R34
     - The idle figures in the plan and in the pending list disagreed, and
       the 3.9% of trial lane-gate-1 came from a top without a clock tree.
     - medium
     - The plan and the pending list give the figure of the routed top of
       run lane-gate-2 with its run.
     - own check ``check-idle-power``
   * - R35
     - The change also adds a case to the base bench, and voids the
       sign-off of both revisions of clean-4.
     - medium
     - The bench case was read against the plan's Lane clock gates section,
       apart from the enable's RTL: it offers a store, a load, a matrix
       operation and a store, each after 40 idle cycles and after 6 down to
       1. It offers no misaligned load and no accumulating operation. Both
       revisions are built and signed off again.
     - ``make signoff``

Load path findings
------------------

Three defects of the load path were seen at the ports of both revisions.
Each input is legal by the interface or is a cache error whose handling the
interface gives.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - A repeated tag of a load in flight was taken as that load's line. It
       replaced a buffered first copy, bypassed into the aligner, or, for a
       misaligned load, was counted as the next memory line, so the real
       next line waited for ever.
     - high
     - A taken-tag bit per tag, set by an accepted line and cleared at
       allocation, makes the repeat stray (plan, Load path).
     - bench ``test=loadpath``: repeats of an aligned bypassed line, a
       buffered line, and misaligned loads at offsets 5 and 17
   * - R37
     - A stray line held in the port register by drains was decoded when
       it left, after a younger load had taken its tag, and was taken as
       that load's line.
     - high
     - The line is classified in its first cycle in the port register and
       stays stray while it waits.
     - bench ``test=loadpath``: the stray line with the younger load 2 to 7
       edges after it
   * - R38
     - Once a line passed the return buffer in a continuous stream, the
       port took 2 lines in 3 cycles until the stream paused, and a matrix
       stream beside a line a cycle of loads ran at 0.667 steps a cycle. A
       line at the first edge after its load's dispatch started it, since
       the load's write flag was still clear.
     - high
     - The port register holds a live line through the landing of a
       drained line, and a new load's write flag comes from the hazard
       compare at allocation.
     - bench ``test=loadpath``: the matrix stream with lines from the first
       edge, and with one such load among loads whose lines come from the
       fourth, each at least 0.97 steps a cycle
