Galingale-MXU interface
=======================

The MXU takes decoded vector load, vector store and matrix multiply-accumulate
micro-ops from the core's issue stage, exchanges 512-bit lines with the L1 data
cache, and reports each micro-op's completion. A register ring in its own clock
domain reads and writes a few control and status registers. This note states
what is seen at the ports and in those registers, fully enough to build a
checking testbench from it.

Ports
-----

Every transfer on a valid/ready interface happens at a rising edge of ``clk``
where both valid and ready are 1. Once a sender raises valid it holds valid and
its data stable until that edge. Ready never depends on valid in the same
cycle. The environment must keep to the same rules on the inputs.

============================  =====  ======  ==========  ==========================================
port                          dir    width   clock       meaning
============================  =====  ======  ==========  ==========================================
``clk``                       in     1                   main clock, 900 MHz
``rst_n``                     in     1       (async)     reset of the ``clk`` domain, active low
``ring_clk``                  in     1                   ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                in     1       (async)     reset of the ring domain, active low
``disp_valid``                in     1       clk         micro-op offered
``disp_uop``                  in     96      clk         decoded micro-op
``disp_ready``                out    1       clk         micro-op accepted
``cmpl_valid``                out    1       clk         completion offered
``cmpl_data``                 out    16      clk         completion record
``cmpl_ready``                in     1       clk         completion taken
``ld_valid``                  in     1       clk         load line offered
``ld_tag``                    in     6       clk         tag of the line
``ld_data``                   in     512     clk         line data, byte ``b`` in bits ``8b+7:8b``
``ld_ready``                  out    1       clk         line accepted
``st_valid``                  out    1       clk         store beat offered
``st_data``                   out    512     clk         beat data, byte order as ``ld_data``
``st_ready``                  in     1       clk         beat taken
``ring_in_valid``             in     1       ring_clk    packet slot occupied
``ring_in_data``              in     48      ring_clk    packet
``ring_out_valid``            out    1       ring_clk    packet slot occupied
``ring_out_data``             out    48      ring_clk    packet
``scan_en``                   in     1       both        scan shift enable, 0 in functional mode
``scan_in``                   in     28      both        scan chain inputs
``scan_out``                  out    28      both        scan chain outputs
============================  =====  ======  ==========  ==========================================

Port delays are budgets against the mean clock arrival at the block's own
registers, not against the ``clk`` pin. The registers that face these ports
outside the block must therefore be clocked with the same insertion delay as
the block's registers. The integration notes give that latency per corner.

Clocks
------

Either clock may run at any frequency up to its rated one, in any ratio. The
only crossings are the ring's four-phase request and acknowledge and the
``clk`` reset state, each through two flip-flop synchronizers. The answer and
busy times of the ring node in ``ring_clk`` cycles (Register ring, Resets)
hold while ``clk`` runs at least 9 times as fast as ``ring_clk``, as at the
rated frequencies, and grow with a slower ``clk``.

In functional mode ``ring_clk`` may stop while neither reset is asserted. An
access in flight completes once it runs again, and the ``clk`` domain does
not depend on it.

Register file
-------------

There are 32 vector registers ``v0`` to ``v31`` of 4,096 bits. A register is
64 element groups (EG) of 64 bits, EG ``e`` holding register bytes ``8e`` to
``8e+7``, and 8 lines of 512 bits, line ``L`` holding EGs ``8L`` to ``8L+7``.
The register file is not cleared by either reset. A register read before it
was ever written returns unknown data.

The four lanes each hold a quarter of every line. Lane ``k`` holds EGs ``8L+2k``
and ``8L+2k+1`` of each line ``L``, which are its local EGs ``2L`` and ``2L+1``.
Local EG ``j`` of register ``v`` lies in bank ``(j + v) mod 4`` at entry
``4v + j/4``. The placement is invisible at the ports except through the
throughput figures below.

Micro-ops
---------

``disp_uop`` bits ``[2:0]`` hold the opcode and bits ``[10:3]`` an identifier
that comes back in the completion. Every bit that an opcode's fields do not
name is ignored, and so are bits ``[95:36]``. The block holds up to 8
micro-ops from dispatch until their completion is taken.

==========  ======  =========================================================
opcode      name    fields
==========  ======  =========================================================
1           VLOAD   ``vd [15:11]``, ``tag_base [21:16]``, ``offset [27:22]``
2           VSTORE  ``vs [15:11]``
3           MMA     ``vd [15:11]``, ``vs1 [20:16]``, ``vs2 [25:21]``,
                    ``bsel [27:26]``, ``cslot [30:28]``, ``acc [31]``,
                    ``steps_m1 [35:32]``
0, 4 to 7   --      illegal
==========  ======  =========================================================

VLOAD
~~~~~

A load writes all of ``vd`` from memory. With ``offset`` 0 it is aligned and
takes 8 tags, ``tag_base`` to ``tag_base+7`` modulo 64. Tag ``tag_base+i``
brings register line ``i``.

With ``offset`` from 1 to 63 the register starts ``offset`` bytes into the
first memory line, so the load spans 9 lines and takes 9 tags. Tag
``tag_base+i`` brings memory line ``i``, and register byte ``x`` (0 to 511) is
byte ``(offset + x) mod 64`` of memory line ``(offset + x) / 64``. Bytes of line
0 below ``offset`` and of line 8 from ``offset`` upwards are not used.

Tags form a circular window of 64, allocated in dispatch order. The issue stage
keeps the window tail by the same rule as the block, and ``tag_base`` must
equal it. ``disp_ready`` is low while fewer than 9 tags are free, whatever the
next micro-op is. Tags are freed in window order. A load's tags become free once all
of its register lines have entered the lanes and every older load's tags are
free, so the free tags are always the run that follows the tail. A tag is
free up to and including the edge of the dispatch that allocates it, so a
line taken at the same edge as that dispatch is dropped as stray. The cache
returns each tag of a load exactly once, in any order, from the first edge
after the load's dispatch, and may interleave the tags of different loads.

A load whose ``tag_base`` differs from the tail allocates no tags, writes
nothing, and completes with the error bit set. A line whose tag is free, or whose
load has already taken that tag's line, is accepted and dropped, and sets
``stray_tag`` in ``STATUS`` within 2 cycles of its transfer, not counting
cycles in which ``ld_ready`` is low.

VSTORE
~~~~~~

A store sends ``vs`` as 8 beats on ``st_``, line 0 first. ``st_data`` of beat
``L`` is register line ``L``. Stores send their beats in dispatch order, the
8 beats of a store without others between them. The store completes when its
last beat has been taken.

MMA
~~~

A matrix operation treats ``vs1`` as an 8-row matrix ``A`` of signed bytes with
``K = 4 (steps_m1 + 1)`` columns, ``vs2`` as a matrix ``B`` of signed bytes
with ``K`` rows and 2 columns, and line ``cslot`` of ``vd`` as an 8 by 2 matrix
``C`` of signed 32-bit integers:

* ``A[r][q]`` is byte ``4 (r mod 2) + (q mod 4)`` of EG ``8 (q/8) + 2 (r/2) + (q/4) mod 2`` of ``vs1``.
* ``B[q][c]`` is byte ``4c + (q mod 4)`` of EG ``16 bsel + q/4`` of ``vs2``.
* ``C[r][c]`` is bits ``32c+31:32c`` of EG ``8 cslot + r`` of ``vd``.

The operation computes ``C = (acc ? C : 0) + A B`` with products and sums
modulo 2^32. Step ``s`` (0 to ``steps_m1``) covers ``q`` from ``4s`` to
``4s+3``, so it reads line ``s/2`` of ``vs1``, line ``2 bsel + s/8`` of
``vs2`` and, with ``acc``, line ``cslot`` of ``vd``. It writes line ``cslot`` of
``vd`` and no other line. ``vd`` may equal ``vs1`` or ``vs2``; the operands are
then read before the result is written.

Completions
-----------

Every accepted micro-op gets exactly one completion, in dispatch order.

===========  =============================================================
bits         meaning
===========  =============================================================
``[7:0]``    identifier of the micro-op
``[9:8]``    opcode bits ``[1:0]`` of a legal micro-op (1 load, 2 store, 3 matrix),
             0 for every illegal opcode
``[10]``     error: an illegal opcode, or a load whose ``tag_base`` was not the tail
``[15:11]``  zero
===========  =============================================================

A load completes when all 8 of its register lines have entered the lanes, a
store
when its last beat has been taken, and a matrix operation when its result has
been written. An illegal micro-op has no other effect.

Ordering
--------

The register file always ends as if the micro-ops had run one at a time in
dispatch order, and every store sends the data that this order gives. The
block holds back any access that would break this, as the table shows for each
case where two requests meet on one register, line, tag or bank.

=================================================  ==========================================================
case                                               outcome
=================================================  ==========================================================
a load into a register that an older store,         the load's lines wait in the return buffer until the
matrix operation or load still reads or writes      older micro-ops are done with that register; the load
                                                    still takes its tags at dispatch
a store or matrix operand read of a line that an    the read waits for that line; a matrix step chains
older load has not written yet                      behind each line as it arrives
a read of a matrix destination line whose result    the read waits until the result is written
is not yet written (a store, a later matrix
operation with ``acc``, or its operands)
two loads into one register                          the younger waits for all of the older one's lines
two matrix operations on one destination line       the younger waits for the older result, then reads it
the cache returns lines of one load out of order     taken; aligned lines go to the register file in any order
lines of two misaligned loads interleaved            taken; each load's lines are assembled in line order
a line for a tag with no load in flight             taken and dropped; status bit ``stray_tag`` set
``st_ready`` or ``cmpl_ready`` low for long          nothing is lost; dispatch stops when the queue fills
a ring access while ``clk`` is in reset             answered with an error packet
a ring access while the node is busy with another   answered with an error packet
=================================================  ==========================================================

Where several micro-ops could proceed together, the order between them is
free. Only the completion order, the store beats and their order, and the
register file contents are defined.

Performance
-----------

The peak rate is 64 multiply-accumulates a cycle, one matrix step in each lane
each cycle. A lane loses a cycle when two reads of one command fall in one
bank (A and B in the lane that holds B, or the old destination at the first
step). A command carries the B read of a later step than its A step, five
steps ahead in a stream of operations whose operands are written, so such a
stream of 16-step operations runs at peak when ``vs1 - vs2`` is even and at
about 78% of peak when it is odd. Back to back, operations of 1, 2 and 4
steps take about 4.4, 3.8 and 5.0 cycles each, and those of 8 and 16 steps
run at peak. Loads do not take bank read ports, so matrix operations run at
full rate beside a line a cycle of load data.

Matrix work chained behind concurrent loads keeps at least 85% of the peak
rate in the following workload. It has 48 operations of 16 steps without
``acc``, which write v8 to v15 in turn and read A from v1, v3, v5 and v7 in
turn and B from v17 and v19 alternately, so ``vs1 - vs2`` is even. After each
operation an aligned load fills its A register again for the operation four
later. The cache returns each load's lines in order, one a cycle from the
first edge after the load's dispatch, and neither dispatch nor completions
are held. The rate counts the steps completed between the 9th and the 48th
matrix completion.

A line goes straight to the aligner unless its load must wait for an older
micro-op or, for a misaligned load, a higher memory line came before it. Such
a line reaches a matrix step that reads it within 7 cycles of its transfer on
``ld_``, when the block is otherwise idle. Seen at the ports, with
``cmpl_ready`` high and the block otherwise idle, a single-step matrix
operation completes by edge ``t + 20``, where ``t`` is the edge of the last
line of the load that it reads, when that load is aligned or its memory lines
come in line order. Lines of a misaligned load in another order wait in the
return buffer, and the completion then comes up to 29 edges after ``t``.

Register ring
-------------

The ring is a valid-only slotted ring in the ``ring_clk`` domain. The node
registers each slot and passes it on one ``ring_clk`` cycle later.

=============  ======================================================
bits           field
=============  ======================================================
``[47:45]``    kind: 0 read, 1 write, 4 read data, 5 write done, 6 error
``[44:39]``    hops: nodes still to pass before the target
``[38:36]``    transaction number, copied into the answer
``[35:32]``    register address
``[31:0]``     write data, read data or error code
=============  ======================================================

A read or write with ``hops`` above 0 passes on with ``hops`` one lower. One
with ``hops`` 0 is for this node. If the node is idle, it takes the request,
leaves the slot empty, and later puts its answer into the first empty slot. If
it is busy, it replaces the request in the same slot with an error answer,
code 2. Around a ``clk`` reset it answers code 1 instead, in the cycles that
Resets gives, and code 1 wins over busy.
Answers and packets of other kinds pass unchanged. An answer carries ``hops``
0, the request's transaction number and address, and for a write done a data
field of 0. A read request's data field is ignored. An empty slot leaves with
data 0.

The node does one access at a time. It crosses to ``clk`` with a four-phase
request and acknowledge handshake, and holds the request and the answer stable
while they cross. The node takes a request at the ``ring_clk`` edge that
registers its slot (edge ``t``). The answer is ready by edge ``t + 12``
(``t + 3`` or ``t + 4`` at the rated frequencies, since each synchronizer
may take a change one edge late), and the node puts it into the
slot of the first edge from then on at which the incoming slot is empty, so it
leaves on ``ring_out_data`` after that edge. An access therefore completes in
at most 12 ``ring_clk`` cycles while an empty slot passes by edge ``t + 12``.
With a full ring the answer waits for the first empty slot.

==========  ===============  ======  ======  ===================================================
address     name             access  reset   content
==========  ===============  ======  ======  ===================================================
0           ``ID``           RO      --      ``0x4D580110``
1           ``CONTROL``      RW      0       bit 0 ``count_en``; bit 1 ``clear``, reads 0;
                                             bit 2 ``clear_status``, reads 0;
                                             other bits read 0
2           ``STATUS``       RO      0       ``[3:0]`` micro-ops held, ``[10:4]`` free tags,
                                             bit 16 ``illegal_op``, bit 17 ``tag_mismatch``,
                                             bit 18 ``stray_tag``
3           ``CYCLES``       RO      0       ``clk`` cycles while ``count_en``
4           ``MMA_STEPS``    RO      0       matrix steps issued while ``count_en``
5           ``LOAD_LINES``   RO      0       lines taken on ``ld_`` while ``count_en``
6           ``STORE_BEATS``  RO      0       beats taken on ``st_`` while ``count_en``
7           ``COMPLETIONS``  RO      0       completions taken while ``count_en``
8 to 15     --               --      --      read 0, writes ignored and answered as done
==========  ===============  ======  ======  ===================================================

The micro-ops held are those accepted whose completion has not been taken,
at most 8. The free-tag field does not yet count a load accepted in the
previous cycle.

Writing 1 to ``clear`` zeroes the counters of addresses 3 to 7, and an event
in the same cycle is not counted. Writing 1 to ``clear_status`` clears the
three sticky bits, except one set by an event in the same cycle. Counters wrap
at 2^32. After reset the sticky bits are 0, and the occupancy and free-tag
fields of ``STATUS`` show the live values (0 and 64).
Writes to read-only registers are ignored and answered as done. The registers
are in the ``clk`` domain and take the ``clk`` reset.

Resets
------

Both reset ports are asynchronous. Each is synchronized into its own domain
before it acts, and every register takes it synchronously.

===============  ===============================  ==============================================
reset            minimum length                   effect
===============  ===============================  ==============================================
``rst_n``        64 ``clk`` cycles, and at least  clears the ``clk`` domain: queue, tag window
                 4 ``ring_clk`` cycles            (the tail restarts at tag 0), load path, return
                                                  buffer state, store collect, lanes and status
                                                  registers; the register file and buffer
                                                  contents stay
``ring_rst_n``   4 ``ring_clk`` edges, then 4     clears the ring node; an access in flight may
                 ``clk`` edges                    or may not take effect and gets no answer
both together    the longer of the two            both
===============  ===============================  ==============================================

The ``ring_rst_n`` minimum counts rising edges that see the port low: 4 of
``ring_clk``, then 4 of ``clk`` after the 4th ``ring_clk`` edge. The node may
drop its request as late as that edge, and the ``clk`` side then needs 4 edges
to drop its acknowledge. A shorter pulse can leave that acknowledge to answer
the next request.

The ``clk`` domain enters reset at most 6 ``clk`` cycles after ``rst_n`` falls,
and leaves it at most 6 cycles after ``rst_n`` rises. From then on,
``disp_ready`` and ``ld_ready`` are low and ``cmpl_valid`` and ``st_valid`` are
low, until the domain leaves reset. A micro-op, line, beat or completion in
flight when reset begins is lost. An idle block raises ``disp_ready`` and
``ld_ready`` as the domain leaves reset, and the first cycle with either high
accepts a transfer as usual.

The ring node answers error code 1 to every request that it captures from 3
``ring_clk`` cycles after the ``clk`` domain enters reset until ``rst_n``
rises, and may answer code 1 from the fall of ``rst_n`` until 3 ``ring_clk``
cycles after the domain leaves reset. A request that the node took before
``rst_n`` fell may be answered with error code 1 instead of its result, and a
write answered so may have taken effect before the reset. ``ring_rst_n`` alone
leaves the ``clk`` domain running, and ``rst_n`` alone leaves the ring passing
packets.

The ring domain is in reset from the 4th ``ring_clk`` edge after
``ring_rst_n`` falls, and the node leaves reset at most 5 ``ring_clk`` cycles
after ``ring_rst_n`` rises. While the ring domain is in reset,
``ring_out_valid`` and ``ring_out_data`` are 0 and incoming packets are
dropped. The node may still answer busy for up to 6 ``ring_clk`` cycles after
an answer and after the node leaves reset, so a ring master retries a busy
answer.

Scan
----

In functional mode ``scan_en`` is 0 and the scan inputs are ignored. With
``scan_en`` at 1, each ``scan_in[i]`` shifts through chain ``i`` to
``scan_out[i]``. Chains 0 to 15 run through the lanes (lane ``k`` holds chains
``4k`` to ``4k+3``), chains 16 to 26 through the top's ``clk`` domain and chain
27 through the ring domain. Shift runs at 100 MHz on both clocks. Every scan
flip-flop passes its inverted output on, so a chain with an odd number of
flip-flops returns its input inverted.

====================  ==============  ============  ==========
chains                clock           flip-flops    output
====================  ==============  ============  ==========
``4k`` to ``4k+2``    ``clk``         806 each      true
``4k+3``              ``clk``         805           inverted
16 to 25              ``clk``         771 each      inverted
26                    ``clk``         767           inverted
27                    ``ring_clk``    68            true
====================  ==============  ============  ==========

The lengths are those of the first routed layout and follow the flow's
stitch, so a new layout can change them.
