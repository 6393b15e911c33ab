--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -196,7 +196,10 @@
   task automatic run_named(input string name);
     case (name)
       "workload": u_traffic.run_workload();
-      "reorder":  u_traffic.run_reorder();
+      "reorder": begin
+        u_traffic.run_reorder();
+        u_contest.run_skid_read();
+      end
       "window": begin
         u_traffic.run_window();
         u_cases.run_case("misaligned");
--- a/tb/mxu_tb_contest.sv
+++ b/tb/mxu_tb_contest.sv
@@ -151,4 +151,83 @@
     bench::store_all();
   endtask
 
+  // CHAINED READ BEHIND A HELD LINE
+  // Design review R15. Two single-step operations write back line 0 of v8
+  // and of v12. Two loads and a load of v4 return their lines interleaved,
+  // and line 0 of v4 comes at the given position among the lines of v4.
+  // These lines and writebacks all lie in the same two banks, so the lanes
+  // withhold lines and lower ld_ready. A reader of line 0 of v4 follows at
+  // once: an A step, a B step, an accumulating step whose old destination
+  // it is, or a store. Every register is moved shift banks on.
+  task automatic skid_read(input int kind, input int shift, input int release_at, input int position, output int low);
+    bit [7:0]      loads [3];
+    bit [8:0][3:0] order;
+    bit [5:0]      base;
+    longint        start;
+    void'(bench::mma(8 + shift, 1 + shift, 3 + shift, 0, 0, 1'b0, 0));
+    void'(bench::mma(12 + shift, 1 + shift, 3 + shift, 1, 0, 1'b0, 0));
+    bench::wait_dispatched();
+    start = cycle;
+    for (int i = 0; i < 3; i++) begin
+      bench::hold_next(ALIGNED_LINES);
+      loads[i] = bench::load((i == 2 ? 4 : 16 + 2 * i) + shift);
+    end
+    case (kind)
+      0: void'(bench::mma(24 + shift, 4 + shift, 3 + shift, 2, 0, 1'b0, 0));
+      1: void'(bench::mma(24 + shift, 1 + shift, 4 + shift, 0, 0, 1'b0, 0));
+      2: void'(bench::mma(4 + shift, 1 + shift, 3 + shift, 2, 0, 1'b1, 0));
+      default: void'(bench::store(4 + shift));
+    endcase
+    bench::wait_dispatched();
+    for (int i = 0; i < 3; i++)
+      order_by_banks(loads[i], i == 2 ? 4 : 16 + 2 * i, 1'b1);
+    base = bench::base_of(loads[2]);
+    foreach (pool[i])
+      if (pool[i].base == base) begin
+        order = pool[i].order;
+        for (int k = 0; k < 4; k++)
+          order[k] = 4'(2 * ((k + 4 - position) % 4));
+        pool[i].order = order;
+      end
+    while (cycle < start + release_at)
+      bench::wait_cycles(1);
+    ready_low = 0;
+    counting = 1;
+    interleave = 1;
+    bench::release_all();
+    bench::wait_idle();
+    counting = 0;
+    interleave = 0;
+    low = ready_low;
+    void'(bench::store(kind < 2 ? 24 + shift : 4 + shift));
+    bench::wait_idle();
+  endtask
+
+  // The readers' data is checked by the stores. At least half the trials
+  // must make the lanes hold lines, or the case has not tested the delay.
+  task automatic run_skid_read();
+    int held_trials;
+    int trials;
+    held_trials = 0;
+    trials = 0;
+    for (int shift = 0; shift < 4; shift++) begin
+      void'(bench::load(1 + shift));
+      void'(bench::load(3 + shift));
+      bench::wait_idle();
+      for (int kind = 0; kind < 4; kind++)
+        for (int release_at = 0; release_at < 10; release_at++)
+          for (int position = 0; position < 4; position++) begin
+            int low;
+            skid_read(kind, shift, release_at, position, low);
+            trials++;
+            if (low > 0)
+              held_trials++;
+          end
+    end
+    $display("chained read behind held lines: lines held in %0d of %0d trials", held_trials, trials);
+    if (2 * held_trials < trials)
+      bench::fail($sformatf("chained read behind held lines: only %0d of %0d trials held a load line", held_trials, trials));
+    bench::store_all();
+  endtask
+
 endmodule
