--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -117,6 +117,7 @@
   mxu_tb_cases    u_cases ();
   mxu_tb_resets   u_resets ();
   mxu_tb_regs     u_regs ();
+  mxu_tb_contest  u_contest ();
   mxu_tb_loadpath u_loadpath ();
 
   // CLOCKS
@@ -205,7 +206,10 @@
         u_cases.run_case("mma_paths");
       end
       "stalls":   u_ordering.run_stalls();
-      "conflict": u_ordering.run_conflict();
+      "conflict": begin
+        u_ordering.run_conflict();
+        u_contest.run_contest();
+      end
       "resets":   u_resets.run_resets();
       "ring":     u_regs.run_ring();
       "errors": begin
--- /dev/null
+++ b/tb/mxu_tb_contest.sv
@@ -0,0 +1,154 @@
+// Runs of the second revision's bank write arbiter, writebacks against load lines.
+module mxu_tb_contest;
+  import mxu_arch_pkg::*;
+  import mxu_tb_pkg::*;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam bit [8:0] ALIGNED_LINES = 9'h0FF;
+
+  int ready_low;                   // cycles with ld_ready low while counting
+  bit counting;
+
+  always @(posedge mxu_tb.clk)
+    if (counting && !mxu_tb.ld_ready)
+      ready_low++;
+
+  // Puts a dispatched load's lines in banks 0 and 1 first, or last.
+  task automatic order_by_banks(input bit [7:0] id, input int vd, input bit low_first);
+    bit [5:0]      base;
+    bit [8:0][3:0] order;
+    int            next;
+    base = bench::base_of(id);
+    order = '0;
+    next = 0;
+    for (int pass = 0; pass < 2; pass++)
+      for (int line = 0; line < 8; line++)
+        if ((((2 * line + vd) % 4 == 0) == (pass == 0)) == low_first) begin
+          order[next] = 4'(line);
+          next++;
+        end
+    foreach (pool[i])
+      if (pool[i].base == base)
+        pool[i].order = order;
+  endtask
+
+  // WRITE CONTEST
+  // Two single-step operations write back line 0 of v8 and of v12, both in
+  // banks 0 and 1 of every lane. Loads behind them return their lines
+  // interleaved, from delay cycles after their dispatch, in one of three
+  // patterns:
+  // - FREE: three loads whose first twelve lines need banks 2 and 3, so the
+  //   writebacks meet no line
+  // - CONTEST: the same loads with their first twelve lines in banks 0 and
+  //   1, so each writeback meets a line in every cycle
+  // - PAIRS: two loads whose lines alternate two in banks 0 and 1 and two in
+  //   banks 2 and 3, so a writeback loses at most two cycles, and after two
+  //   its turn comes with a line that needs no bank of it
+  localparam int FREE    = 0;
+  localparam int CONTEST = 1;
+  localparam int PAIRS   = 2;
+
+  task automatic write_contest(input int delay, input int pattern, output longint taken [2], output int low);
+    bit [7:0] ids [2];
+    bit [7:0] loads [3];
+    int       registers [3];
+    int       count;
+    longint   start;
+    longint   loaded;
+    count = pattern == PAIRS ? 2 : 3;
+    for (int i = 0; i < count; i++)
+      registers[i] = pattern == PAIRS ? 16 + 4 * i : 16 + 2 * i;
+    ids[0] = bench::mma(8, 1, 3, 0, 0, 1'b0, 0);
+    bench::wait_dispatched();
+    start = cycle;
+    ids[1] = bench::mma(12, 1, 3, 1, 0, 1'b0, 0);
+    for (int i = 0; i < count; i++) begin
+      bench::hold_next(ALIGNED_LINES);
+      loads[i] = bench::load(registers[i]);
+    end
+    bench::wait_dispatched();
+    loaded = cycle;
+    if (pattern != PAIRS)
+      for (int i = 0; i < count; i++)
+        order_by_banks(loads[i], registers[i], pattern == CONTEST);
+
+    // A load's lines bypass the return buffer only once its may-write flag
+    // is set, a cycle or two after its dispatch, so they start no earlier
+    // than two cycles after it. Every trial's interleave starts alike.
+    while (cycle < loaded + delay)
+      bench::wait_cycles(1);
+    ready_low = 0;
+    counting = 1;
+    interleave = 1;
+    turn = 0;
+    bench::release_all();
+    bench::wait_idle();
+    counting = 0;
+    interleave = 0;
+    for (int k = 0; k < 2; k++)
+      taken[k] = cmpl_cycle[ids[k]] - start;
+    low = ready_low;
+    void'(bench::store(8));
+    void'(bench::store(12));
+    for (int i = 0; i < count; i++)
+      void'(bench::store(registers[i]));
+    bench::wait_idle();
+  endtask
+
+  // Each writeback loses two cycles and takes the third grant. In CONTEST
+  // the first operation then completes two cycles later than in FREE, and
+  // the second, whose writeback starts once the first is written, four. The
+  // withheld line lowers the lane's ld_ready, so the spine buffers the lines
+  // that follow and drains them with its own ld_ready low. In FREE no line
+  // waits and the spine's ld_ready stays high.
+  //
+  // In PAIRS each writeback loses 0, 1 or 2 cycles, by the phase of the
+  // pairs. The line on a writeback's turn waits although it shares no bank
+  // with it, so ld_ready falls exactly in the trials where one of the two
+  // lost two cycles.
+  task automatic run_contest();
+    int turns;
+    turns = 0;
+    void'(bench::load(1));
+    void'(bench::load(3));
+    bench::wait_idle();
+    for (int delay = 2; delay < 7; delay++) begin
+      longint taken [3][2];
+      int     low [3];
+      longint lost [2];
+      bit     turn_taken;
+      for (int pattern = FREE; pattern <= PAIRS; pattern++)
+        write_contest(delay, pattern, taken[pattern], low[pattern]);
+      $display("write contest: delay %0d, completions %0d and %0d cycles after dispatch in FREE, %0d and %0d in CONTEST, %0d and %0d in PAIRS, ld_ready low for %0d cycles in CONTEST and %0d in PAIRS",
+               delay, taken[FREE][0], taken[FREE][1], taken[CONTEST][0], taken[CONTEST][1], taken[PAIRS][0], taken[PAIRS][1],
+               low[CONTEST], low[PAIRS]);
+      for (int k = 0; k < 2; k++)
+        if (taken[CONTEST][k] - taken[FREE][k] != 2 * (k + 1))
+          bench::fail($sformatf("write contest, delay %0d: writeback %0d completed %0d cycles later against load lines, not %0d",
+                                delay, k + 1, taken[CONTEST][k] - taken[FREE][k], 2 * (k + 1)));
+
+      // PAIRS
+      lost[0] = taken[PAIRS][0] - taken[FREE][0];
+      lost[1] = taken[PAIRS][1] - taken[FREE][1] - lost[0];
+      turn_taken = lost[0] == 2 || lost[1] == 2;
+      if (turn_taken)
+        turns++;
+      if (turn_taken && low[PAIRS] == 0)
+        bench::fail($sformatf("write contest, delay %0d: a writeback lost two cycles against pairs of lines and no line waited on its turn",
+                              delay));
+      if (!turn_taken && low[PAIRS] != 0)
+        bench::fail($sformatf("write contest, delay %0d: ld_ready low for %0d cycles against pairs of lines with no writeback's turn",
+                              delay, low[PAIRS]));
+
+      if (low[FREE] != 0)
+        bench::fail($sformatf("write contest, delay %0d: ld_ready low for %0d cycles with no line to withhold", delay, low[FREE]));
+      if (low[CONTEST] == 0)
+        bench::fail($sformatf("write contest, delay %0d: no load line waited for the writebacks", delay));
+    end
+    $display("write contest: a writeback's turn against pairs of lines in %0d of 5 delays", turns);
+    bench::store_all();
+  endtask
+
+endmodule
