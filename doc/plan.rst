Galingale-MXU design plan
=========================

The MXU is the matrix-multiply sequencer and vector register file of one
core's vector unit, built in ASAP7 for 900 MHz at the slow corner. It has two
levels. The lane partition ``mxu_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The top ``mxu_top`` holds the spine logic, the two
load return buffer SRAMs and the four lanes. The ports, micro-ops and ordering
rules are in the interface note. This plan gives the inside: the lane bundles,
the pipelines, the memories, the clocks and resets, and the floorplan.

Data flow
---------

* Micro-ops enter the sequencer queue. Loads take their tags at dispatch.
  Stores and matrix operations turn into lane commands, which the sequencer
  broadcasts to all lanes against per-lane credits.
* Load lines enter at the south edge, pass the tag decode and the bypass
  select, go either straight on or into the return buffer, pass the aligner,
  and reach the lanes from the distribution register. Each lane writes its
  quarter of the line into two banks.
* For a matrix step every lane reads one A element group. The lane that holds
  the step's B element group reads it a few steps ahead and sends it up. The
  spine puts the B groups back in order and broadcasts each to all lanes.
* Store reads go up from each lane into one FIFO a lane in the spine. A beat
  leaves when all four quarters are there.

Lane bundles
------------

Each lane has a down bundle (``dn_in``, 248 bits) and an up bundle
(``up_out``, 200 bits) on its spine-side edge. The field order is that of
``down_t`` and ``up_t`` in the package. An outer lane is reached through the
feedthrough of the inner lane beside it: the top drives the inner lane's
``fwd_in`` with the outer lane's down bundle, the inner lane's ``fwd_out``
drives the outer lane's ``dn_in``, and the outer lane's ``up_out`` returns
through the inner lane's ``bwd_in`` to ``bwd_out``. The outer lanes' ``fwd_in``
and ``bwd_in`` are tied to 0. ``lane_id`` is tied to the lane's number.

==============  ====  =========================================================
field           bits  meaning
==============  ====  =========================================================
``cmd_valid``   1     a lane command, see below
``cmd``         45    the command, the same word to all four lanes
``ld_valid``    1     a load line quarter
``ld_reg``      5     destination register
``ld_line``     3     register line; the lane writes local EGs ``2L`` and ``2L+1``
``ld_data``     128   local EG ``2L`` in bits 63:0 and ``2L+1`` in bits 127:64
``b_valid``     1     a broadcast B element group, in step order
``b_data``      64    the B element group
==============  ====  =========================================================

===============  ====  =========================================================
field            bits  meaning
===============  ====  =========================================================
``ld_ready``     1     the load port takes lines; registered
``cmd_credit``   1     one command finished and left the command queue
``b_valid``      1     a B source read's data
``b_seq``        3     its sequence number, from the command
``b_data``       64    the element group
``st_valid``     1     a store read's data
``st_data``      128   local EGs ``2L`` (63:0) and ``2L+1`` (127:64)
``wb_done``      1     one matrix result is written, in operation order
===============  ====  =========================================================

Every down and up field is registered on both sides of the boundary. On the
top side that register may be a state element, such as a FIFO entry or a
credit counter. The top keeps a registered copy of each lane's ``ld_ready``,
so after ``ld_ready`` falls at edge ``n`` lines may still arrive at edges
``n+1`` and ``n+2``, and no later. The lane holds them in its two skid entries
behind the port register. The skid is therefore lossless while at most two
write grants in a row are withheld, which both revisions' write arbiters
guarantee.

Lane commands
~~~~~~~~~~~~~

A command has up to three parts. The top never sets ``a_en`` and ``s_en``
together.

* A step (``a_en``): read local EG ``a_idx`` of ``a_reg``, pop the head of the
  B queue, and add the four dot products into the accumulators. With
  ``first``, the accumulators start from local EGs ``2 c_slot`` and
  ``2 c_slot + 1`` of ``c_reg`` when ``acc`` is set, else from zero; those two
  reads belong to the command. With ``last``, the accumulators are written back
  to the same two local EGs once the step's sum is complete.
* B source read (``b_en``): the lane whose ``lane_id`` equals ``b_lane`` reads
  local EG ``b_idx`` of ``b_reg`` and sends it up with ``b_seq``. Other lanes
  ignore this part.
* Store read (``s_en``): read local EGs ``2 s_line`` and ``2 s_line + 1`` of
  ``s_reg`` and send them up.

The dot products of a step are, for ``r`` and ``c`` in 0 and 1,
``sum over t of A.byte[4r+t] * B.byte[4c+t]`` with signed bytes. The
accumulator for ``(r, c)`` is bits ``32c+31:32c`` of local EG ``2 c_slot + r``.

A command leaves the queue, and ``cmd_credit`` pulses, once all of its reads
have been granted. It waits while an A step finds the B queue empty, while a
first step finds no free accumulator buffer, or while one of its reads hits a
bank entry that a line in the load port register or skid is still to write.
Two reads of one command in one bank take two cycles.

Lane pipeline
~~~~~~~~~~~~~

* Port registers for the down bundle, gated by their valids.
* Command queue of 8 slots, bypassed when empty, and B queue of 16 element
  groups. The B queue never overflows because the sequencer runs B reads at
  most 6 steps ahead of A steps and a lane holds at most 8 commands.
* Four bank controllers. Each bank has a read arbiter over the A, B, store and
  accumulator reads and a write arbiter over the load write and the
  accumulator writeback. Both decide from registered state and drive the
  macro's address and enable in the same cycle. In the base revision the load
  write always wins.
* A read of an entry in the cycle it is written takes the write data through a
  bypass, because the macro's output is undefined then.
* Operand register, then the MAC array in three stages: 16 signed 8 by 8
  products, the four sums of four, and the 32-bit accumulate.
* Two accumulator buffers, so that one operation's writeback overlaps the
  next operation's steps. A writeback requests both banks at once and
  ``wb_done`` pulses when both halves are written.
* Up bundle registers, gated by their valids.

MAC array sizes
~~~~~~~~~~~~~~~

``MACS_PER_LANE`` is ``4 D`` with ``D`` dot-product units of four products. A
step always pairs one A group with one B group and gives the four dot
products of a 2 by 2 tile. Only 16 is built. The other two sizes assign the
operands as follows.

* 16 (``D`` = 4): one step a cycle, one dot product of the tile on each unit.
* 12 (``D`` = 3): three steps every four cycles. The three units take the
  tile's dot products in order across step boundaries, so the fourth product
  of step ``s`` shares a cycle with the first two of step ``s+1``. The
  operand register holds two steps' A and B groups, and the lane starts a new
  A step at most three cycles in four. The bundles do not change.
* 20 (``D`` = 5): five steps every four cycles. Once in four cycles the lane
  reads the A groups of two consecutive steps, which lie in consecutive banks,
  and pops two B groups. The command then carries a second A step, and the B
  broadcast widens to two groups a cycle, so the down bundle grows by 65 bits
  and the sequencer's B run-ahead by one step.

Load port
~~~~~~~~~

The load port register and its two skid entries sit in ``mxu_lane_ldport``,
and the bank write arbiters in ``mxu_lane_wrarb``. Both are kept as their own
hierarchy through synthesis, with the write grant a port between them, so that
the skid and ``ld_ready`` logic stay in the netlist although the base
revision never lowers ``ld_ready``. The functional change of the second
revision touches only ``mxu_lane_wrarb``. A lane lowers ``ld_ready`` at the edge after which
a skid entry holds a line, and raises it when its port register and skid hold
at most one line.

Sequencer
---------

A dispatched micro-op is first captured in a dispatch register, and decode,
tag allocation and the hazard comparisons start from that register in the
next cycle, because the port's 500 ps budget leaves no room for them. The
dispatch register, the queue and the completion register hold at most 8
micro-ops from dispatch until their completion is taken, and complete them in
order. ``disp_ready`` is registered, low when 8 are held or fewer than 9 tags
would be free, counting 9 for a load in the dispatch register.

Each entry keeps the register it writes with a mask of lines still to be
written, the registers it reads, whether its reads are done, and whether it is
done. A load's lines clear as they leave the distribution register, and a
matrix operation's destination line clears when all four lanes have reported
its writeback. A store's or matrix operation's reads are done when every lane
has returned the credit of its last command.

Two cursors walk the queue in order and build the commands. The A cursor
takes matrix steps and store lines. The B cursor takes the B reads of matrix
steps, at most 6 steps ahead of the A cursor and with at most 8 B reads
between command and broadcast. The A cursor takes step ``s`` of a matrix
operation only after the command that carries the B read of step ``s`` has
gone out, because a lane whose queue head waits for a B group that is read
behind it would never move. A command goes out when all four lanes have a
credit. A store line also needs one of the 8 store credits.

Hazards
~~~~~~~

Reads wait for older writes of the same line. A read of line ``L`` of
register ``v`` by any part of a command waits while an older entry writes
``v`` and still has ``L`` in its mask. A matrix operation also waits at its
first step until no older entry still writes its destination line, with or
without ``acc``.

Writes wait for older reads and writes of the same register. A load's lines
may enter the lanes only while no older entry reads its register with reads
not done, or writes it and is not done. This flag is computed for every entry
each cycle and registered.

Younger entries never hold older ones, so the queue drains in any case.

Load path
---------

============  ===========================================================
edge          action
============  ===========================================================
0             ``ld_*`` captured in the port register
1             tag decode and bypass select; the line goes to the align
              register or is written into the return buffer
2             aligner output in the distribution register
3             line in the lane port registers; the scoreboard clears its
              mask bit and pending flag
4             bank write; the chained matrix command in the sequencer's
              command register, on the down bundle
5             the command in the lane's head register
6             chained read, from the bank
7             the A group in the MAC operand register
============  ===========================================================

The edges were measured in a simulation of the bench's chained trials
(``test=reorder``, Verilator, three seeds, lane 0 probed): the read comes at
edge 6 in each, six cycles after the line is taken at the port, within the
specification's seven. An earlier version of this table left out the
sequencer's command register and put the read at edge 5.

Tag decode takes a line as its load's when, in the line's first cycle in the
port register, its tag is in the window and has not delivered a line yet. A
taken-tag bit per tag is set when a line is accepted and cleared when a load
allocates the tag. The window takes a load's tags one edge after the dispatch,
so a line taken at the dispatch edge is stray, and one taken at the next edge
is the load's. Every other line is dropped and counted in ``stray_tag``, even
if a younger load takes its tag while it waits in the port register.

A line goes straight on when the distribution stage can take it, its load may
write, and either the load is aligned or the line is the next one of the
oldest misaligned load in flight. A load's write flag is computed from the
hazard compare at its allocation, so a line at the first edge after the
dispatch can go straight on. Every other line is written into the return
buffer at its tag's entry. The buffer is 64 entries of 512 bits in two
``fakeram7_64x256``, bits 255:0 beside the west lanes and 511:256 beside the
east lanes.

A buffered line may leave when its load may write and, for a misaligned load,
it is that load's next line and the load is the oldest misaligned one in
flight. Its drain read then wins the single port. The drain is chosen one
cycle ahead, and ``ld_ready`` is low for the cycle of the read, so the port
register holds any line that arrives meanwhile. It also holds that line
through the next cycle, in which the drained line lands, and ``ld_ready`` is
low then too. The line goes straight on in the cycle after the landing, so
one drain costs the port two cycles and the port is back at a line a cycle
after it. Written to the buffer instead, the line would need a drain of its
own, and a continuous stream would lose every third cycle.

The aligner keeps the previous line of the oldest misaligned load in a hold
register. The oldest misaligned load is the oldest one that still has memory
lines to send to the align stage. Memory line 0 only fills the hold register, and memory line ``i``
then gives register line ``i - 1``. Aligned lines pass with a zero shift.

While any lane's registered ``ld_ready`` is low, the aligner does not load
the distribution register and the align stage holds its line. The
distribution register presents each line for one cycle, and the hazard check
counts the line as written from then on. Tags are released in window order once a load's last
line has left. A drain whose line cannot land because the align register is
held is cancelled and picked again, and no drain starts while any lane's
``ld_ready`` copy is low.

B broadcast and store collect
-----------------------------

The spine writes each returning B element group into an 8-entry reorder
buffer at its ``b_seq``, and broadcasts the entries in sequence order, one a
cycle, to all four lanes.

Each lane's store data goes into its own 8-entry quarter FIFO. The sequencer
spends one store credit for each store line command and gets it back when the
beat leaves on ``st_``. A beat leaves when all four FIFOs hold an entry.

Register ring node
------------------

The node's ring side registers each slot, answers, forwards and inserts as the
interface note states. For an access it captures address, data and kind into
hold registers, raises a request, and waits for the acknowledge from the
``clk`` side through a two-flop synchronizer. The ``clk`` side synchronizes the
request, does the access once, holds the answer in a register and raises the
acknowledge. It clears the acknowledge and the answer only after it sees the
request fall. The ring side takes the answer, lowers the request, and waits
for the acknowledge to fall before it is idle again.

The ``clk`` domain's internal reset is synchronized into the ring domain. While
``clk`` is in reset, the ``clk`` side acknowledges a request without doing the
access, and the ring side answers error code 1. The ring side never lowers the
request before the acknowledge, because an acknowledge raised just after the
request fell would otherwise answer the next access. At 900 MHz and 100 MHz an
answer leaves 3 or 4 ``ring_clk`` cycles after its request's slot when that
slot is empty, and the node takes its next request 6 cycles after the last one.

Resets
------

Each reset port goes through a two-flop synchronizer in its own domain.
Synchronous resets need clock edges, so every clock gate opens while its
domain's reset is asserted. The ``clk`` reset then runs through one tree
register and five output registers in the spine, one for the spine and one
for each lane, kept apart through synthesis and placed beside the lane's reset
pin. The lanes take it with no further stage, so the spine and the lanes leave
reset on the same edge, the fifth after the port (the sixth if the
synchronizer's first stage resolves late).

The minimum length of ``rst_n`` is 64 ``clk`` cycles and 4 ``ring_clk``
cycles. The ``clk`` pipelines need only the tree's depth plus one cycle. The
ring side needs its synchronizer of two ``ring_clk`` cycles to see the reset,
and one more to abandon an access.

A ring reset does lower the request while an acknowledge may be on its way.
The minimum length of ``ring_rst_n`` is therefore 4 ``ring_clk`` edges
followed by 4 ``clk`` edges. The node abandons its request by the 4th
``ring_clk`` edge, and the ``clk`` side needs up to 4 edges after that to drop
the acknowledge. A node that left reset earlier could take that late
acknowledge as the answer to its next access. The proofs of ``make
check-ring-reset`` hold with this length for any ratio of the two clocks.
With 4 ``ring_clk`` and 5 ``clk`` edges in any order they fail at equal
frequencies and with ``clk`` up to 4 times as fast, and hold once ``clk`` runs
at least 5 times as fast, as at the rated frequencies.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) in functional mode and ``ring_clk`` at
100 MHz, asynchronous. In scan shift mode both run at 10 ns. The only
crossings are the ring handshake and the reset state, both through two-flop
synchronizers, with the request and answer data held stable while they cross.

The top tree starts at the ``clk`` pin over the spine's north end. The four
lane clock pins hang on a trunk of their own, a root buffer below the pin and
one branch a side through the north strip, with a buffer at least every
60 um, ending half way between the two lanes of its side. The tree builder
builds the top's own tree without the lane pins, and that tree is then
delayed at its root until its latest group ends within 12 ps of the lanes'
latest registers. Before, the builder counted each lane's internal latency
into its pin and put a chain of fifteen delay buffers at the root of half
the top.

Clock gates are cloned before the tree, so that each copy serves at most 64
registers within 40 um (half perimeter) and stands at their centre. The tree
below a copy is then one or two levels deep. Without the clones, the
aligner's and the load port's gates each drove 500 registers over about
100 um, and their registers spread over 100 ps. At the top, the copies'
scan enable pins on each net are then grouped the same way, at most 8
copies to a group, and each group gets a BUFx4 at its centre. Before, every
copy took the scan enable of the gate that it copies, and in run lane-gate-2
one BUFx16f drove 37 copies over a 100 um box at 470 ps of slew at global
route, over the 320 ps limit, which the flow's repair left for the ECO stage.

After the tree, each group (the registers behind a gate, the registers on
one leaf of the ungated tree, a bank's clock pins, a lane's pin with its
internal latency from the lane's slow view) that ends more than 12 ps before
the latest group is delayed by one buffer a round. A buffer that takes its
group past the latest is taken out again. Behind a gate whose enable has
60 ps of setup slack, the buffer goes below the gate, where it stops with
the clock in idle.
A lane pin behind its lane gate is delayed ahead of the gate, so
that the gate, sized for the pin, still drives it alone (run lane-gate-2
had a BUFx4 between each gate and its pin).

The enable's slack at the tree stage comes from placement parasitics. In
run lane-gate-3 the load path's buffer gate, with nine balance buffers
below it and none ahead, came out of the route 40 ps short. The ECO stage
on the routed level therefore takes buffers from the head of such a chain
ahead of the gate until the enable meets its margin (run lane-gate-4: 3 of
the 9, 67 ps), which leaves every register's arrival as it was. A register
whose clock pin is still over 55 ps at SS after the route gets a buffer of
its own, fed from the net ahead of its leaf buffer so that it stands in
that buffer's place.

The balance reads the clock from a global route of the whole level. The
lane keeps one route up to date as buffers come and go, and the top routes
again in full for each estimate, since its incremental route ended
congested while the tree's buffers were not yet legalised. The placement estimate draws a net as
a straight tree across the macros, while the router takes it round their
ends on M4 or over them on M6 where there is room. In run clean-3 a net of the lane's tree
ran 52 ps from the lane's middle round the bank column to the pin channel,
against 5 ps estimated, and the pin channel's registers ended 60 to 80 ps
after the rest. In trial top-4 a net of the top's tree ran 212 ps round a
buffer SRAM against 81 ps estimated.

The tree builder's branch points fall on the buffer SRAMs, and
legalisation moves such a buffer to the SRAM's nearest edge, which can be
the side away from its loads. In run lane-gate-7 the buffer
``clkbuf_3_6_0_clk`` stood on the east SRAM's west edge with its seven leaf
buffers 37 to 63 um east, and its routed net ran 222 um by the north
strip: 92.8 ps of wire at SS on the path of the level's latest registers.
A step after the tree (``MXU_CTS_ACROSS_MACROS``, off by default) moves a
tree buffer whose line to its loads' centre crosses a buffer SRAM to that
centre, or to the nearest point outside a macro, and its one-load input net
crosses in its place. On lane-gate-2's
placement (trial tree-across-1) nine buffers moved, the balance's target
fell from 475.7 to 464.1 ps with 743 balance buffers against 999, and the
top's latest register at global route came 10.5 ps earlier. On the release
build's placement (trial tree-across-2) it took 373 balance buffers out,
but the lane pins came 21.6 ps earlier with the lower target: the balance
delays a lane pin until the lane's latest internal path, the slow view's
``max_clock_tree_path``, meets the target, and the lanes' earliest sinks
stand about 50 ps before that path. The step stays off until the lanes are
balanced by the middle of their internal paths rather than the latest.

The budgets at SS with the 5% derate come from the tree stage, with
placement parasitics. From the ``clk`` pin to a lane pin is about 180 ps
(trial cts-top-6), and inside the lane 250 ps at the mean (run clean-4,
sign-off at SS), so the lanes' registers end near 420 ps with placement
parasitics (419 ps in clean-4's top) and the top's own registers are
balanced to them. The global route moved the latest group of clean-4's top
to 455 ps, which became the balance's target. That leaves about 140 ps of
the 595 ps limit for extraction and the rest of the route. Inside the lane
the registers and banks spread over 35 ps at sign-off (clean-4), against
100 ps of skew through the hierarchy. The top balances
to the latency of the lane's slow view, which is written from the routed
lane, one corner a session, from an SDC without the driving cell and
without the ports' loads. With the loads, the clock pin's view counted the
inputs' 10 fF into its arcs, and in run lane-gate-2 the fast view gave lane
2's up bundle 13 ps more than the lane's own path. The view gives each
output the latest path of its bits, so the top's SDC gives the lane's arcs
an early derate of 0.94 for hold (flat timing of the same output read 6%
under the view's arc at nominal delay).

The tree is built from BUFx12 SLVT, the gates are the SLVT flavor of the
RTL's cell, and the clock wires are estimated on M5. The history of the
tree is in the records First routed pass, Clock balance after the tree,
Clock structure and Run clean-4.

Clock gates are the wrapper ``mxu_icg`` around the kit's ICG cell, with its
test enable on ``scan_en`` and its domain's reset ORed into the enable.

Lane clock gates
~~~~~~~~~~~~~~~~

Each lane's clock pin is driven by a gate of its own at the top,
``g_lane_clock[k].u_lane_gate`` for lane ``k``, so that the lane's whole
tree stops while the lane has nothing in flight. The gate's enable is the
register ``clock_on`` in ``g_lane_clock[k].u_lane_enable``, with only the
wrapper's reset term between it and the gate, because the gate sees the
clock at the lane pin, about 275 ps before the spine's registers do.

The enable is on in the cycle after any of the following holds, and for one
cycle more:

=====================================================  ======================================================
condition, read at the top                             lane state that it covers
=====================================================  ======================================================
a sequencer cursor holds a micro-op's next command     a command on the down bundle in the next cycle
a command to the lane has not returned its credit      command queue, bank reads, B source and store reads
a matrix operation not yet written back in the lane     accumulators and writeback, the operation's B groups
a line waits in the aligner's align register           a load line on the down bundle in the next cycle
the lane's ``ld_ready`` is low                         the lane's first cycle after its reset; lines in the
                                                       lane's skid (second revision)
=====================================================  ======================================================

The first three come from the sequencer (``lane_busy``) and are kept for
each lane from its own credit and writeback counts. The enable acts one
cycle after its inputs. A matrix operation's steps run from the operand
register through the products and the sums into the accumulator, and the
writeback term holds the gate open until the operation's result is written
back, so the credit term need not cover that pipeline. The hold of one cycle
covers a load line. A line that is in the align register in one cycle is in
the distribution register in the next, enters the lane's port register at
the edge that ends that cycle, and is written to its bank, or moves into the
skid, at the edge after. The align term lets the first of those edges
through and the hold the second. In the second revision a line is withheld
only on a writeback's turn, while the writeback term still holds, and with
a line in the skid ``ld_ready`` is low. ``ld_ready`` also opens the gate for
the lane's first cycle after its reset, at whose end it rises. In every
other cycle each valid of the lane's pipeline and bundles is low, so no lane
register would change if clocked, and the gate saves power only.

The gate is the kit's ICGx8DC in SLVT, which the clock trunk puts in place
of the RTL's cell when it moves the gate beside the lane pin. It drives the
lane pin (23.8 fF in the lane's slow view) in about 26 ps at SS, where the
gate of one takes about 110 ps (trial lane-gate-1 read the lanes 84 ps later
with it).

The enable's two registers have no reset. ``ld_ready`` is low through the
lane's reset and in its first cycle after it, so the enable is on at the
edge at which ``ld_ready`` rises. The wrapper opens the gate in the lane's reset
and in scan shift.

Scan
----

Four chains in each lane, chains of at most 1,000 flip-flops at the top, and
one chain for the ring domain. No chain crosses a clock domain or ends on a
synchronizer's first stage. All chains are top ports, lane chains first.

Sizes
-----

The plan's first estimates were 22,000 cells a lane and 16,000 at the top,
104,000 in all. The first synthesis (run trial placement) gave 25,204 a lane
and 43,826 at the top, 144,642 in all, with ``MACS_PER_LANE`` at 16. These
replace the estimates. The top is the larger miss, for three reasons:

* The 512-bit aligner with its hold and align registers is 11,400 cells.
* The four store quarter FIFOs hold 8 beats of 128 bits each, 4,096
  flip-flops, because 8 store credits cover the store read loop.
* The B reorder buffer and broadcast registers take 5,100 cells.

Twelve MACs a lane would save about 2,700 cells a lane and still leave the
design about 30% over the first plan, so the parameter stays at 16.

====================================  ======  =======================================
unit                                  cells   note
====================================  ======  =======================================
lane MAC array and accumulators       10,900  16 products of 8 by 8, three stages
lane bank controllers, read select    6,000
lane command and B queues             4,200   8 commands, 16 B groups
lane port registers and skid          1,000   feedthrough buffers come at placement
top aligner                           11,400
top load path and buffer control      6,400
top store collect                     10,000  four 8-entry quarter FIFOs
top B broadcast                       5,100
top sequencer and scoreboard          8,000
top ring node, registers, resets      1,600
====================================  ======  =======================================

The lane's outline at 52% utilization of its cells and banks is 56.4 by
150.7 um. The spine is 104.3 um wide, and the die is 346.5 by 173.1 um.

Floorplan
---------

The die is a 2:1 rectangle, about 346 by 173 um. From west to east it holds
``u_lane0``, a 6 um channel, ``u_lane1``, the spine, ``u_lane2``, a 6 um channel
and ``u_lane3``. The west lanes are placed R0 and the east lanes MY, so that
every lane's bank column faces the spine. A north strip of about 20 um carries
the lanes' clock, reset and scan and the dispatch wires from the west edge to
the sequencer. The top routes over a lane only on M7, which runs north and
south, so every east-west wire of the spine's logic that spreads beyond the
spine needs the strip. At 10 um the strip's global routing did not converge
(record First routed pass), and at 20 um it overflowed by 199 edges.

The lane's height follows its bank column, four banks of 33.6 um plus halos,
about 150 um. Its width follows from 52% utilization of the synthesized cells
plus the banks. The banks sit along the spine-side edge with their pins toward
the spine and a pin channel of about 8 um, which holds the port registers,
write steering and bank arbiters. The MAC array lies beyond the column, and
read data crosses the banks on M5 and M6.

The spine is 104.3 um wide, what is left of the die's width once the four
lanes and their channels are placed (the floorplan script stops below
70 um). The load and store pins sit on its south edge
with the port registers, the aligner and the store collect behind them. The two
buffer SRAMs are stacked in its middle, and the sequencer, scoreboard and ring
node sit at its north end.

Power
-----

The lane uses M1 and M2 rails with M5 and M6 straps, and its M6 straps are its
supply pins. The top adds M5 and M6 straps in the spine, M7 straps over the
whole die landing on the lanes' M6, and M8 and M9 for power only. The static
drop limit of 3% is split as 1.0% in the lane and 2.0% at the top. The top is
fed at bump sites on a 50 um pitch for each rail, with 16 um pads over the M9
straps.

The sign-off drop is conservative. It counts each register-file bank at its
Liberty power plus the 3 mW that the limits add for a macro, 7.98 mW in all,
where the specification takes 3 mW a bank.

Verification
------------

A Python reference model covers the micro-op stream, the register file, the
accumulators, the stores and the completions. The self-checking testbench
drives the top's ports as the interface note states and checks every store
beat and completion against its own copy of the architectural state. Its
sustained workload prints ``FIGURE mac_throughput_pct`` and fails below the
specification's 85%. The ordering rules of the load return path and the
scoreboard are model-checked in Murphi.

The sign-off bench sees only the ports, so the lane clock gates are checked
by ``make check-lane-clock``. It runs the whole bench of each revision
with a copy of every lane on the free-running clock, driven by the lane's
own reset and down bundle. In every cycle after reset each lane must
equal its copy in its up bundle and its pipeline state (queue pointers,
port and skid valids, read tags, MAC stage valids, accumulator buffers and
bank bypass). No valid on a lane's bundles and no low ``ld_ready`` may
meet a stopped edge, and every lane's clock must stop within 8 cycles of
the bench seeing the block idle. ``test=hazards`` ends with each kind of
micro-op alone after 40 idle cycles and after 6 down to 1, so that each
wakes stopped clocks, and must stop every lane's clock for 32 edges in a
row. ``make check-lane-clock-bad`` makes every check fail once, on copies
of the enable without the cursor, the credit, the writeback, the align or
the ``ld_ready`` term, without the hold, and always on, and on the second
revision's ``test=conflict`` with both the writeback and the ``ld_ready``
term taken out. The sign-off bench fails on the missing align term too, but
passes the missing ``ld_ready`` term, the missing hold and the gate that
never closes. CI and ``make signoff`` run both targets.

The bench reaches every line and branch of the RTL but two groups, which only
the second revision can reach in the full design: the load port's skid
entries, which fill only when the write arbiter withholds a grant, and the
bank's write bypass. Both are excluded for the base revision with their
reasons in the sign-off configurations, and the load port's own bench drives
the skid entries. The second revision's configurations exclude neither, and
its bench reaches both (Second revision).

Mutant survivors
----------------

The sign-off command's default draw of lane mutants left six survivors on
the bench of the first routed pass. Three are now killed by directed cases,
three cannot be shown by a legal stimulus:

- Bank 3's old-destination match held true (two draws of one expression):
  the bank then claims every old-destination read, and an operation's
  first step loses a cycle where its reads share no bank. The data is
  right; only the rate changes. ``test=conflict`` runs one stream of eight
  accumulating operations with every register moved 0 to 3 banks on, and
  requires the four to take the same number of cycles (177 each; the
  mutant takes 181 when moved by one).
- Bit 3 of bank 2's write address held at 0 in the old-destination
  compare: a load writing a register one address bit away, on the edge
  that the old destination is read, hits the bypass falsely and the
  accumulator takes the load's data. ``test=reorder`` now writes lines one
  address bit away from a chained read, 1 to 3 cycles after the read's
  operand line, for all four bank pairs.
- Bank 0's store compare and bank 2's old-destination compare held false:
  either only removes the bypass for a read and a write of one element
  group in one cycle, which the base revision never issues (the argument
  of the bypass's coverage exclusion).
- Reset no longer opens the clock gate of the b queue's slot 0: the slot
  has no reset and holds only B data; after reset both pointers are 0 and
  a pop needs a filled slot, so slot 0 is written before it is read.

With the two cases the lane's draw catches 28 of 30 and 19 of 20 in
control logic, and the lane's gate-level runs pass with them (24 of 24, on
the netlists of run clean-1). The top's sign-off in run clean-2 already ran
both cases, and a rerun of its mutants and gate-level runs on that
database passed as well (26 of 30 caught, 19 of 20 in control logic, 24 of
24 gate-level runs, record Idle power by clock group). Its survivors are
the five of clean-2.

The lane clock gates add expressions to the top, and its default draw
moves. In run lane-gate-2 it catches 26 of 30 at the base, as the draw on
the frozen RTL did, and 18 of 20 in control logic; the second revision's
top catches 27 of 30 and 16 of 20. Two survivors are new:

- Lane 2's ``ld_ready`` term held at 0 in its enable (both revisions).
  Without it the lane's ``ld_ready``, which its reset sets low, stays low
  after the reset until the lane's first command or load line opens the
  gate, about 63 cycles later in ``test=hazards``. The first load then
  waits one cycle more in the align register, and no data changes. The
  clock watch's ``no_ready`` case fails on it (a low ``ld_ready`` at a
  stopped edge, and the up bundle apart from the free-running copy), and
  the sign-off bench now sees it through the chained bound after a reset
  (below).
- Lane 2's cursor term held at 1 (control logic, both revisions), which
  only keeps that lane's clock running. The clock watch's idle rule fails on
  it, as on the enable held on (``always_on``).

A later CI run of the top drew the same expressions at the base and caught
25 of 30, one short of the bar, and 18 of 20 in control logic. We added
three checks to the sign-off bench, each written from the interface note:

- ``test=workload`` fails when the sustained rate is below the
  specification's 85% of peak. Bit 2 of the sequencer's count of B reads in
  flight inverted in its next value makes the count drift by four and
  eight, so the B cursor stops at counts where nothing limits it, and the
  workload falls to 83.4%. Over-issue cannot be shown, because the lane
  credits already keep at most 8 B reads in flight. With the limit taken
  out of a copy of the RTL, no run of the bench has more than 8.
- ``test=hazards`` runs 128 trials of a load into a register whose reads
  are still queued in the lanes (reads before a load). Four short
  operations write lines in banks 0 and 1 and take turns in the two
  accumulator buffers, and load lines in the same banks delay their
  writebacks, so a fifth operation that reads v waits in the lanes while
  the lines of a younger load into v arrive. The fifth result must be
  computed from the old v. Illegal micro-ops and random lengths move the
  fifth operation through every queue entry and command number. It
  catches bit 0 of entry 4's last command number held at 1, and bit 2 of
  entry 1's number written with its select inverted (control logic), in
  both revisions. Each lets the entry's reads count as done while its last
  command still waits in the lanes.
- ``test=resets`` repeats the chained bound after a ``clk`` reset alone,
  with line 0 of v12 both operands and the first line to enter the block,
  and the operation taken 0 to 7 cycles before it. The block takes exactly
  20 edges, as in the chained trial on the B operand. With lane 2's
  ``ld_ready`` term held at 0, the line waits in the align register until
  the lane's clock starts, and the completion comes 22 to 24 edges after it.

The same run also sends reads and writes to the ring node while ``rst_n`` is
held low past its minimum, and each must be refused in its own slot with
error code 1. No mutant of the draw reaches it. It fails on a copy of the
node whose ``clk`` reset copy is tied to 0, and on one that answers busy in
place of code 1.

With these checks the base top catches 29 of 30 and 19 of 20 (``signoff
run`` with ``--only design,bench,coverage,mutants``). The align register's
hold term held at 0 was set aside by rule there. Where the command's
analysis does not finish, as in the CI run, it counts as a survivor and the
draw catches 28 of 30. Three survivors cannot be shown at the ports:

- The align register's hold term held at 0. In the base revision every
  lane's ``ld_ready`` copy is high whenever a line is in the align register,
  so the register never holds a line. The second revision's bench reaches
  it.
- The ring side's copy of the ``clk`` reset state held at 0 in the answer's
  refusal term alone, since the slot decode reads the copy directly. It
  changes only the answer to an access taken before ``rst_n`` fell and
  answered after the copy rose, which then carries its result instead of
  error code 1. The interface note allows either.
- Lane 2's cursor term held at 1, as above.

RTL freeze
----------

The RTL is frozen at commit 632355c, the netlist of the first routed pass.
Later RTL changes need a reason from a report, a review or a failing test,
and each names it. The first routed pass leaves two candidates: the clock
gate enables at the top (-23 ps after the tree with the 20 um strip).

Changes after the freeze:

- The lane's three assertions (b queue, command queue, load port) are
  judged only once the lane's reset has been low. The reason is the top's
  gate-level run from the third random start, in the sign-off of run
  top-route-3: the b queue's assertion fired at the first clk edges, while
  the lane's reset input still came from the top's reset synchronizer,
  whose registers had not yet been reset. The change adds no logic to the
  netlist: the register that records the reset drives only the
  assertions.
- Each lane's clock is gated at the top (Lane clock gates). The reason is
  the idle power of run clean-4's routed top, 17.6% of full load in
  standard cells (11.928 of 67.591 mW) against the specification's 15%.
  Its breakdown put 4.1 mW of the idle draw in the four lanes' clock: 2.967
  mW in their ungated trees and 1.094 mW in balance and delay buffers, all
  toggling while no micro-op was in flight. The change adds four gates and
  eight flip-flops with their enable logic at the top, an output of the
  sequencer and one of the load path. The lane and its ports are
  unchanged. Trial lane-gate-1 held the enable two cycles after its last
  wake; no run of either revision told that from a hold of one, and the
  writeback term covers the matrix pipeline, so the enable holds one cycle,
  which the load line needs (the clock watch's ``no_hold`` case fails
  without it). The lane trunk of the flow ends at the four gates, which
  stand beside the lane pins.
- The load path classifies a line in its first cycle in the port register,
  keeps a taken-tag bit per tag, and holds a live line through the landing
  of a drained line (Load path). A new load's write flag comes from the
  hazard compare at its allocation. The reason is the bench's ``loadpath``
  run, which fails on the RTL before the change: a repeated tag of a load
  in flight replaced the first copy's data or hung a misaligned load, a
  stray line held by drains was taken by a younger load, and a matrix
  stream beside a line a cycle of loads ran at 0.667 steps a cycle. The
  change adds 64 taken-tag flip-flops and their clock gate, three port
  flip-flops and the write-flag compare at the top. The lane is unchanged.

Second revision
---------------

The second revision changes only the lane's bank write arbiter
(``mxu_lane_wrarb``). Both revisions share the RTL and testbench of the
base, so the change and every bench case that it needs are patches in
``eco/``, one for each concern. ``make eco-src`` copies ``rtl/`` and ``tb/`` into ``build/eco-src``,
applies the patches there and rewrites only the files whose content changed.
The sign-off configurations ``mxu_lane-eco`` and ``mxu_top-eco`` read that
copy and include the same locked limits as the base.

Write arbiter
~~~~~~~~~~~~~

In the base revision a load line always wins the write ports of its two
banks, and a writeback that needs one of them waits for as long as lines keep
arriving there. The second revision bounds that wait:

* A conflict is a cycle in which the oldest load line and a writeback request
  share a bank.
* A lost cycle is a conflict outside the writeback's turn, so the line is
  granted and the writeback waits. The lane counts consecutive lost cycles.
  One two-bit count serves the whole lane, not each bank, so a line that
  needs two banks is withheld in at most one cycle of three (design review
  R18).
* The cycle after two lost cycles in a row is the writeback's turn, read
  from the registered count alone (``load_grant = load_request &
  ~writeback_turn``). On its turn the writeback is granted every bank that it
  requests, and the oldest load line waits as a whole even where it needs
  none of those banks. The count clears in every cycle that is not a lost
  cycle, the turn included.
* The withheld line moves into the skid and ``ld_ready`` falls at the next
  edge, as described under Load port. The spine stops loading the
  distribution register on its copy, buffers the lines that arrive meanwhile
  and drains them once every lane is ready again.

The first arbiter withheld the line on the turn only where it shared a bank
with the writeback. The bank compare then sat in series with the load
grant, and its layout missed setup by 272 ps there (run lane-eco2-1).
Taking the turn from the count alone leaves one gate between the request
and the grant. The cost is a load line that waits on a turn where it shares
no bank with the writeback, at most one cycle for each writeback that lost
two.

A writeback that is granted on its turn finishes in that cycle. A writeback
waiting in the other accumulator buffer then starts from a count of zero, so
it can lose two cycles of its own.

Bench cases
~~~~~~~~~~~

The bench already has the twelve runs that the sign-off command allows, so
both cases extend existing runs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - case
     - run
     - stimulus
     - checks
   * - write contest
     - ``test=conflict``
     - Two single-step operations write back line 0 of v8 and of v12, in banks
       0 and 1 of every lane. Loads behind them return interleaved lines from
       2 to 6 cycles after their dispatch: none in banks 0 and 1 (free), twelve
       in a row in banks 0 and 1 (contest), or two in banks 0 and 1 and two in
       banks 2 and 3 in turn (pairs).
     - Against free, the contest delays the first completion by exactly 2
       cycles and the second by exactly 4. The spine's ``ld_ready`` falls in
       the contest, where it drains the lines that it buffered while a lane
       was not ready, and stays high in free. In pairs each writeback loses
       0 to 2 cycles by the phase of the pairs (its delay against free), and
       the spine's ``ld_ready`` falls exactly in the trials where one lost
       two, since the line on its turn waits although it needs banks 2 and
       3. Two of the five delays give a turn. Stores of the loaded and
       written registers check every line.
   * - chained read behind held lines (design review R15)
     - ``test=reorder``
     - Two writebacks and two loads in one pair of banks, and a load of v4
       whose line 0 lies in the same pair. A reader of that line follows at
       once: an A step, a B step, an accumulating step whose old destination
       it is, or a store. 640 trials cover the four readers, four bank
       rotations, ten release times and four positions of the line.
     - Each reader's data is checked by a store. At least half the trials
       must lower the spine's ``ld_ready``, so that the delay really happens.

Both cases fail on the base RTL, which completes the contest's first
writeback 8 cycles late and never lowers ``ld_ready``.

Lane watcher
~~~~~~~~~~~~

The sign-off bench sees only the ports, so the lane's own ``ld_ready`` and
grants are checked by ``make check-lane-watch``. It builds each revision's
testbench with a watcher on every lane's write arbiter and load port, and runs
all twelve runs:

* base: every load line is granted in the cycle it is offered, and
  ``ld_ready`` never falls outside reset
* second revision: the line offered on a writeback's turn (after exactly
  two lost cycles in a row) is withheld whatever its banks, and no other
  line is, a writeback gets every requested bank that the load does not
  take, at most three lines wait in a lane, and ``ld_ready`` falls in
  ``test=conflict`` and ``test=reorder``

``make check-lane-watch-bad`` makes every check fail once. It runs the second
revision under the base rules and the base under the second revision's rules
and bench, and seven broken copies of the second revision: the writeback's
turn after one lost cycle, a count on every load line, a cycle without a
load line counted as lost, the first arbiter's rule (a line withheld on the
turn only where it shares a bank with the writeback), a writeback refused
the banks of a withheld line, a load grant that is always high, and a load
port whose ``ld_ready`` never falls. An eighth copy without the bank's write
bypass fails the chained read case on its data. The copy with the first
arbiter's rule fails the pairs check of the write contest, so it also shows
that the contest still gives a turn.

Each lane's clock comes through its gate at the top (Lane clock gates), so
the watcher applies its rules only in the cycles whose edge reaches the
lane, that is where the gate's enable or scan enable is high, and it fails
where the lane's clock pin passes an edge that the gate's enable did not
allow, or misses one that it did. Before that it sampled every cycle of the
free-running clock. In the broken load port whose ``ld_ready`` never falls,
the lane then stopped for 8 cycles with 2 lines in its skid and a grant
held, the watcher counted that grant once a cycle, and it failed with "bank
write of a line that never arrived" in place of the expected "4 lines in
the port register and skid". The figures of the good runs did not change.

Load latency
~~~~~~~~~~~~

The watcher measures each line from the edge that loads it into a lane's port
register to the edge of its bank write, over all four lanes, and counts the
cycles in which a lane's oldest line was not granted (withheld). The figures
are from ``make check-lane-watch`` at commit e01815f, with the bench cases
and watcher rules described here. The base lines in ``test=conflict`` and
``test=reorder`` are fewer because the base bench lacks both new cases.

=======================  ==========  =====  =====  ============  =====  =====  ========
run                      base lines  mean   worst  second lines  mean   worst  withheld
=======================  ==========  =====  =====  ============  =====  =====  ========
``test=workload``        1,728       1.000  1      1,728         1.000  1      0
``test=reorder``         3,904       1.000  1      65,600        1.235  3      5,152
``test=window``          2,976       1.000  1      2,976         1.000  1      0
``test=hazards``         13,408      1.000  1      13,408        1.038  2      340
``test=stalls``          1,376       1.000  1      1,376         1.000  1      0
``test=conflict``        1,152       1.000  1      2,496         1.061  3      48
``test=resets``          1,440       1.000  1      1,440         1.000  1      0
``test=ring``            480         1.000  1      480           1.000  1      0
``test=errors``          576         1.000  1      576           1.000  1      0
``test=random +seed=2``  3,744       1.000  1      3,744         1.000  1      0
``test=random +seed=3``  4,032       1.000  1      4,032         1.002  2      8
``test=resets +seed=4``  1,044       1.000  1      1,044         1.000  1      0
=======================  ==========  =====  =====  ============  =====  =====  ========

In the sustained workload no writeback loses two cycles running, so no line
waits and the change costs nothing there. Its ``mac_throughput_pct`` is
100.0 at both revisions, against the specification's 85. Of the random runs
only ``+seed=3`` withholds a line. The cost appears only in the directed
cases, where a line waits at most 2 cycles more than in the base. The write
contest's figures include the lines that wait on a turn in pairs, where the
first arbiter would have granted them. A chained read reaches its bank 3
cycles after its line enters the lane (Load path, edges 3 and 6), so even
the worst line is written no later than the read, which then takes the write
data through the bank's bypass.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The second revision's configurations have no coverage exclusion. Their bench
reaches the skid entries and the write bypass. The only code left is the
load port's arm in which both skid entries hold lines and the grant is
withheld, so that the port register keeps its line. With at most one withheld
cycle in three no run reaches it, and the load port's own bench drives it.
The figures are from ``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` on each configuration at commit
68a603e, with the bench cases described here.

=================  ==================  ==================  ============  ===========
configuration      lines               branches            mutants       control
=================  ==================  ==================  ============  ===========
``mxu_lane-eco``   246 of 248, 99.2%   88 of 89, 98.9%     27 of 30      18 of 20
``mxu_top-eco``    753 of 755, 99.7%   284 of 285, 99.6%   28 of 30      17 of 20
=================  ==================  ==================  ============  ===========

The lane's first draw on the first arbiter left a survivor there,
``~writeback_turn`` held at 1 in the count's enable. That lets a second
writeback take the line's banks at once after the first one's turn, and the
write contest's second completion catches it (2 cycles late instead of 4).
Bank 2's old-destination compare held false also survived, and the chained
read case catches it through the accumulating reader.

The draws on the present arbiter hold three of its mutants, and the bench
catches all three: the turn held at 1 in the load grant, so that no line is
granted (``test=errors``), bit 1 of the load's banks held at 0 in the
writeback grant (``test=stalls``), and the bank compare inverted in the
lost-cycle term (``test=conflict``). One mutant outside the draws passes
``test=conflict`` and ``test=reorder``: a cycle without a load line counted
as lost where the port register's old banks meet a writeback. It only makes
a later line wait, which changes no data and no completion that the bench
times, so the lane watcher catches it instead (``make
check-lane-watch-bad``). A count reset to 2 instead of 0 would not
show, because no load line can be in the port register on the first cycle
after reset.

The survivors that remain lie outside the arbiter. Four in the lane's draw
and two in the top's are in the hold of a store or B read whose line is still
in the lane's port register or skid. Where such a mutant never holds the
read, the bypass gives the right data, because the worst line is written no
later than the earliest chained read. Where it holds the read for another
line of the register, the read only comes later. Neither changes data, and
the bench checks no read's timing. The others are the b queue's clock gate
under reset (Mutant survivors), and at the top the ring's copy of the ``clk``
reset state and two mutants of the sequencer's last-command count. The reads
before a load case now catches those two (Mutant survivors), and the second
revision's top catches 29 of 30 and 17 of 20 with the same command.
