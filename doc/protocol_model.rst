Ordering models of the load path and the sequencer
===================================================

The load return path and the sequencer's scoreboard decide the order in which
load lines, matrix reads, stores and accumulator writebacks reach the register
file. We checked their ordering rules in two Murphi models before the RTL, at
the smallest sizes at which requests collide. Both are cycle models, in which
one rule firing is one ``clk`` edge, and the environment (dispatch, the cache,
bank conflicts, lost write cycles) is free to choose at every edge.

``make model`` runs them with Rumur (Debian package ``rumur``), compiles the
verifiers with ``gcc -O2 -mcx16`` and writes everything to ``build/model``. It
prints one line a run and ends with ``MODEL PASS``. Every rule that the models
found necessary is also run broken, and that run must fail with the expected
message, so each check is seen to catch a bad design. A failing run leaves its
counterexample trace in ``build/model/NAME.log``.

Load return model
-----------------

``model/load_return.m`` holds the spine load path of the design plan (Load
path) cycle by cycle, and one lane's load port:

* the dispatch register, from which a micro-op is allocated one edge after
  its dispatch, and the sequencer queue with each load's tags, lines left,
  lines written and registered write flag, which a new load takes from the
  hazard compare at its allocation. An older access is abstract (a store or
  matrix operation that reads or writes a register and finishes when the
  environment says so).
* the circular tag window, with ``disp_ready`` low while fewer tags are free
  than a misaligned load takes
* a cache that returns every tag's line once, in any order, and holds a line
  until ``ld_ready`` takes it. It may also offer a line for the free tag at
  the window's tail, which is the next load's line if that load is allocated
  by the edge of the transfer and a stray line otherwise. This is also how a
  line reaches the first edge after its load's dispatch.
* the port register with its first-cycle and kept bits, the taken-tag bits,
  tag decode, bypass select, the return buffer at the tag's entry and the
  drainable vector, registered with the write flag of the cycle before
* the drain, picked one cycle ahead, its read cycle and its landing cycle,
  with ``ld_ready`` low for the read and for a landing behind a held line.
  A landing is cancelled when the align register is held, no drain starts
  in that cycle or while a lane's ready copy is low, and a live line waits
  in the port register through a landing.
* the align stage, the hold register of the oldest misaligned load and the
  distribution register
* the lane port register and two skid entries, the lane's registered
  ``ld_ready`` and the top's registered copy of it, and a bank write that may
  lose up to two consecutive cycles (the ECO case)

============================  ==========  ==============
size                          model       design
============================  ==========  ==============
register lines of a load      2           8
tags of an aligned load       2           8
tags of a misaligned load     3           9
tag window, buffer entries    6           64
queue entries                 3           8
registers                     2           32
lanes                         1           4
============================  ==========  ==============

Six tags are the fewest that hold two misaligned loads at once. The checks are:

* ownership: a tag is allocated to one load at a time, a buffer entry holds
  one line, a line's tag names the load that owns it, and a finished load
  leaves no line, tag or buffer entry behind
* stray lines: every line is marked at its transfer as its load's own, a
  repeat of a tag or a stray line. An own line is never dropped, and the
  others are never taken. They are dropped, which raises ``stray_tag``, by
  the first cycle after the transfer in which ``ld_ready`` is high.
* data: the aligner combines memory lines ``L`` and ``L+1`` of the same load
  into register line ``L``, and each register line is written once
* order: no load line reaches the bank before an older load into the same
  register has written all its lines, or before an older access to it is done
* room: the port register keeps a line only while ``ld_ready`` is low, and
  the lane skid never receives a line it cannot hold
* bypass: a line is written into the buffer only when an older micro-op held
  its register at the last edge, a higher memory line of a misaligned load
  came first, or the align register is held
* deadlock: from every state all micro-ops can still complete

With every check in one run the model took 265 seconds, too close to the
limit on a shared machine, so we run it twice. ``load_return`` has the cache
send no repeated tags. ``load_repeat`` lets the cache send a tag again right
behind its first line, and lets the bank write lose only one cycle in a row.
A repeat that comes later meets the same taken-tag bit.

Covers show that the passing runs reach the cases of interest: tags wrapping
around the window, two misaligned loads in flight, a drain read while the port
register holds a line, back-to-back drain reads behind a held line, a live
line waiting through a landing, a cancelled landing, a buffered misaligned
line draining into the aligner, a line at the first edge after its load's
dispatch going straight on, a stray line waiting in the port register while a
load takes its tag and then being dropped, a repeated tag dropped while its
first line is buffered (``load_repeat``), and the lane port register and both
skid entries full.

The model leaves out the line data itself (lines carry their load and memory
line number), byte alignment, the ``STATUS`` register behind the drop, resets
and the other three lanes, which see the same lines in the same cycles. The
cache sends stray lines only for the tag at the window's tail, and a line at
the first edge after a dispatch only for the load's first tag. Among aligned
lines the drain takes the oldest load's lowest line, where the RTL takes the
lowest tag number. The two differ only once the window wraps. The model
frees a load's tags at the edge its last line leaves the distribution
register, one edge before the RTL, and reads ``disp_ready`` from the current
state instead of a register. Both let it reuse a tag earlier than the RTL
can, never later.

Sequencer model
---------------

``model/sequencer.m`` holds the sequencer and scoreboard of the design plan
(Sequencer, Hazards) cycle by cycle, and two lanes:

* the in-order queue with each entry's destination, pending lines, read
  registers, reads-done credits, hazard flag and completion
* the A cursor (matrix steps and store lines) and the B cursor (B reads), with
  the bound on B reads ahead of steps and in flight, per-lane command credits
  and store credits
* line-granular read-after-write waits, the first-step wait on the
  destination line, and the registered may-write flag of loads
* the distribution register, each lane's load port with two skid entries and
  registered ready, and the hold of a read that hits a line in the skid
* each lane's command queue, B queue, two accumulator buffers, the MAC
  pipeline depth (four cycles from read grant to writeback request), the write
  port that load lines and writebacks compete for, and ``wb_done``
* the B reorder buffer and in-order broadcast, store reads and beats

Each lane keeps, for every register line, which queue entry wrote it last. A
read must see the latest older write in dispatch order, writes of one line must
land in dispatch order, and a step must pop the B element group of its own
step. The queue, command queues, B queues and skids must never overflow, and
all micro-ops must be able to complete.

============================  ===============  ===============  ==========
size                          ``seq_stream``   ``seq_three``    design
============================  ===============  ===============  ==========
queue entries                 2, any stream    3, 3 micro-ops   8
matrix steps                  1 or 2           1                1 to 16
register lines                2                2                8
registers                     2                2                32
lanes                         2                2                4
command slots a lane          3                2                8
B steps ahead, B in flight    2, 2             2, 1             6, 8
store credits                 2                none             8
bank read conflicts           yes              no               yes
============================  ===============  ===============  ==========

Step ``s`` reads line ``s`` of ``vs1`` and line 0 of ``vs2``, and its B element
group comes from lane ``s mod 2``, so B sources alternate between the lanes.
The four banks of a lane are one write port, which makes a load line and a
writeback meet in every cycle in which both are ready. In the ECO run the
writeback may take the port in any such cycle and must take it after two lost
cycles. This covers the ECO arbiter whatever the phase of its counters in the
two banks of a line. ``seq_base`` is the base revision, where the load always
wins.

``seq_stream`` runs an endless stream with two entries in flight, so it sees
every pair of micro-ops at every distance, with stores and bank conflicts.
``seq_three`` is the smallest program in which one matrix operation's writeback
delays a load line while a chained read of that line arrives, which takes three
micro-ops in flight. Covers show that it reaches a chained step and an
accumulating first step held for a line in a lane's skid, a load line waiting
in one lane after the other lane has written it, a writeback taking the port
from a waiting line, and a chained step leaving the sequencer as its line
enters the lanes.

The model shortens each up-bundle path (credit, ``wb_done``, B data) to one
register and puts the broadcast B group straight into the B queues. A shorter
notification only lets the sequencer act earlier, which is the harder case for
the ordering checks. It also frees a queue entry only after the lanes have
written all its lines, holds ``st_ready`` high, and grants both reads of a bank
conflict together one cycle late.

Results
-------

==================  =========  =======  ===============================================
run                 states     seconds  outcome
==================  =========  =======  ===============================================
load_return         1,060,675  143      pass
load_repeat         844,400    123      pass
load_tags_freed     386,135    9        fails: a tag is allocated to one load at a time
load_hazard_wait    1,031,666  176      fails: deadlock
load_any_misalign   17,174     0        fails: hold register
load_drain_port     5,470      0        fails: port register overrun
load_late_ready     732,883    21       fails: lane skid overflow
load_three_lost     116,663    2        fails: lane skid overflow
load_late_class     168,943    3        fails: a stray line is taken
load_class_lost     29,235     1        fails: an own line is dropped
load_repeat_taken   307        0        fails: a repeated tag is taken
load_landing_write  54,101     1        fails: a line that could go on is buffered
load_landing_ready  36,564     0        fails: port register overrun
load_landing_drop   32,858     0        fails: a stray line is lost unflagged
load_first_flag     339        0        fails: a line that could go on is buffered
seq_stream          535,354    37       pass
seq_base            518,934    34       pass
seq_three           753,163    105      pass
seq_b_behind        513,320    87       fails: deadlock
seq_no_reorder      490,974    11       fails: a step pops another step's B group
==================  =========  =======  ===============================================

Seconds are for two threads, liveness included. The whole set, with
generation and compilation, took 14 minutes 46 seconds on a shared machine.
The longest run, ``load_hazard_wait``, took 176 seconds. A failing run stops
at the first error that a thread meets, so its state count changes from run
to run.

Both load runs pass with the load path as the RTL now has it. No
counterexample of this set is a new finding for the RTL, because each comes
from a run that breaks a rule on purpose.

Findings
--------

Tags return to the window in order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier version of the interface note freed a load's tags once all its
lines were written. Counted that way, a younger load that completes first raises the
free count while the window's tail is about to wrap onto an older load's tags.
In the model, load A takes tags 0 and 1, load B tags 2 and 3, B's lines return
and free its tags, and a misaligned load C is accepted with tags 4, 5 and 0
while A still owns tag 0. At full size seven misaligned loads take 63 tags, and
the eighth takes tags 63 and 0 to 7 of the first.

Rule, now in the interface note (VLOAD): tags are freed in window order, so the
free tags are always the run that follows the tail.

Testbench case: dispatch seven VLOADs with offset 1 into ``v1`` to ``v7``
(``tag_base`` 0, 9, ... 54). The cache returns every line of loads two to seven
and holds back the nine lines of the first for 200 cycles. ``disp_ready`` must
stay low and ``STATUS`` must read one free tag until the first load's lines
arrive. Then an eighth misaligned load with ``tag_base`` 63 is accepted, and
all eight registers end with their memory data.

At full size this case alone does not show the fault: younger misaligned
loads cannot write while the oldest one is held, so their tags never free
early. The bench (run ``test=window``) therefore also runs it with loads two
to seven aligned, which do write ahead of the first load, and only that
variant fails on RTL that releases tags out of window order.

A step waits for its own B read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design plan (Sequencer) lets the B cursor run at most 6 steps ahead of the
A cursor but does not stop it falling behind. In the model, matrix
operation M1 writes line 0 of ``v1``, and M2 uses ``v1`` as ``vs2``. M2's B
read waits for M1's result, but the A cursor sends M2's step anyway. Every lane
then holds the step at the head of its command queue waiting for a B group,
and the B read that would bring it sits behind the step. A command that
carried both a step and that step's own B read would stop the same way in the
lane that holds B, because a command waits as a whole while its step finds the
B queue empty.

Rule: the A cursor takes step ``s`` only after the command that carries the B
read of step ``s`` has gone out.

Testbench case: MMA 1 with ``vd`` = ``v8``, ``cslot`` 0, no ``acc`` and
``steps_m1`` 0, then at once MMA 2 with ``vs2`` = ``v8``, ``bsel`` 0, ``vs1`` =
``v2`` (loaded earlier), ``vd`` = ``v9`` and ``steps_m1`` 1. MMA 2 must
complete with B taken from MMA 1's result. The broken rule hangs, so the
watchdog ends the run.

A chained read behind a delayed load line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan counts a line as written when it leaves the distribution register, and
a lane holds a read that matches a line in its load port register or skid. In
the ECO revision a line can wait in one lane's skid after the other lane has
written it. ``seq_three`` reaches that state with a chained step and with an
accumulating first step arriving, and every read returns the latest older
write. The rule is safe in the model.

Two limits of this result should be known. First, with only one writeback
ahead of it a line waits one cycle, and the bank write bypass already gives the
chained read the new data in that cycle. We ran the three-micro-op
configuration once without the lane hold (two command slots, two B reads in
flight), and it still passed. So at this size the
hold is exercised but not yet needed. It becomes necessary when two
writebacks, or a writeback and a line ahead in the skid, delay the line by two
cycles. That takes four micro-ops in flight, which is more than the model can
finish in five minutes. Second, a matrix operation without ``acc`` reads nothing
of its destination, so the lane does not hold its first step when the
destination line is still in the skid. Its writeback reaches the bank at least
six edges after the line enters the lane, and the line is written within five
(two lines ahead of it and two lost cycles), so the load line still lands
first. This rests on the MAC pipeline depth, and the model did not reach it.

Rule: a line counts as written from the edge that loads the distribution
register, because that register always hands its line to the lanes at the next
edge. A chained command then reaches the lanes one edge after the line. If the
MAC pipeline is ever shortened, the lane must also hold a first step whose
destination line is in its skid, with or without ``acc``.

Testbench case, ECO revision: two single-step matrix operations with
destination line 0 of ``v8`` and of ``v12`` (banks 0 and 1 in every lane), then
VLOAD ``v4`` whose lines the cache returns one a cycle (line 0 also in banks 0
and 1), then at once an MMA with ``vs1`` = ``v4``. Repeat with bank conflicts in
one lane. The chained MMA must see the loaded data.

Rules confirmed by breaking them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A load that may not write keeps its lines in the buffer. If such a line waits
  in the align stage instead, an older load into the same register can never
  pass it. Testbench case: VLOAD ``v3`` aligned, then VLOAD ``v3`` with offset 8,
  with the cache returning the second load's nine lines before the first
  load's eight. Both complete in order and ``v3`` holds the second load's data.
* Only the oldest misaligned load takes lines in order. Letting a second
  misaligned load's line 0 through overwrites the hold register. The design
  review (R3) already asks for the testbench run.
* ``ld_ready`` is low in the cycle of a drain read. If it stays high, a line
  arrives while the port register still holds the one the drain displaced.
* Tag decode classifies a line in its first cycle in the port register, and
  a held line keeps that class. Decoded when it leaves the register, a stray
  line held by drain reads is taken by a younger load that took its tag
  meanwhile (``load_late_class``). Decoded afresh in every cycle, a load's
  own line held by a drain read is dropped (``load_class_lost``). Testbench
  case: the ``loadpath`` run's stray line held by drains, and its streams.
* A taken-tag bit per tag makes a repeated tag of a load in flight stray.
  Without it the repeat right behind the first copy is taken again
  (``load_repeat_taken``). Testbench case: the ``loadpath`` run's repeated
  tags, aligned and misaligned.
* A live line waits in the port register through the landing of a drained
  line, with ``ld_ready`` low, and a stray line is dropped in that cycle.
  Written into the buffer instead, the line needs a drain of its own
  (``load_landing_write``). With ``ld_ready`` high the cache overruns the
  port register (``load_landing_ready``). A stray line neither held nor
  dropped in a landing is lost without ``stray_tag`` (``load_landing_drop``).
  Testbench case: the ``loadpath`` run's streams and its stray line held by
  drains.
* A new load's write flag comes from the hazard compare at its allocation.
  Set low instead, a line taken at the first edge after the dispatch goes
  into the buffer although nothing holds its register
  (``load_first_flag``). Testbench case: the early load of the ``loadpath``
  run's stream.
* The lane drops ``ld_ready`` at the edge after which a skid entry holds a line.
  A lane that keeps it high with one skid entry in use receives a fourth line.
  With the early drop, the two skid entries cover two consecutive cycles in
  which the load write loses its banks, and three overflow them. This is the
  skid contract of the design plan (Lane bundles) and design review R18, which
  the plan does not yet tie to a rule for lowering ``ld_ready``. Testbench
  case, ECO revision: single-step matrix operations writing back
  every few cycles while four VLOADs stream a line a cycle into the same banks.
  Every load completes with its data.
* B groups are broadcast in sequence order. Broadcast in arrival order, a lane
  that a bank conflict delays returns step 0's group after another lane
  returns step 1's, and the lanes pop the wrong group. The design review (R5)
  already asks for the testbench run.

Decisions made for the models
-----------------------------

The documents left these points open, and the models fix them as follows:

* The distribution register presents each line for one cycle. While any
  registered lane ready is low, the aligner does not load it and the align
  stage holds, so a lane that lowers ``ld_ready`` still receives at most two
  lines.
* The oldest misaligned load in flight is the oldest misaligned load that still
  has memory lines to send into the align stage. The next one may start while
  the last line of the previous one is in the aligner.
* The drain read is chosen at the edge before it, from the state that edge
  leaves, and only when every lane's ready copy was high in the cycle of the
  choice. The read's line lands in the align register in the next cycle. A
  landing that the held align register stops is cancelled together with the
  read behind it, and the port stays busy in both cycles.
* A lane command waits as a whole while its step finds the B queue empty, no
  accumulator buffer is free or a read hits its skid. Its reads are granted
  together, one cycle late after a bank conflict.
* The sequencer builds each command from the next A cursor item and the next B
  cursor item. Either may go alone.
* A store's or matrix operation's reads are done when every lane has returned
  as many credits as it had outstanding when the entry's last command went out.

Proposed changes to the specification
-------------------------------------

* Design plan, Sequencer: after the cursor paragraph, add "The A cursor takes
  step s of a matrix operation only after the command that carries the B read
  of step s has gone out."
* Design plan, Load path: replace "The distribution register holds when any
  lane's registered ``ld_ready`` is low" with "While any lane's registered
  ``ld_ready`` is low, the aligner does not load the distribution register and
  the align stage holds its line. The distribution register presents each line
  for one cycle, and the hazard check counts the line as written from then on."
* Design plan, Load port: add "A lane lowers ``ld_ready`` at the edge after
  which a skid entry holds a line, and raises it when its port register and
  skid hold at most one line."
* Design plan, Load path: define the oldest misaligned load in flight as the
  oldest misaligned load that still has memory lines to send to the align
  stage.

Spec questions
--------------

* A load completes when its lines have entered the lanes. In the ECO revision
  a line may then still wait in a lane's skid. Later reads of it are held in
  the lane, so the models found this safe.
* With two lanes taking turns as B source, the B queue never held more than two
  groups, so the model says nothing about the plan's depth of 16 for four
  lanes. Likewise a destination line cleared on the first lane's ``wb_done``
  instead of the last stayed correct at this size, because the lagging lane
  could not fall far enough behind. Both rest on the sizing argument in the
  plan and on the testbench.
