// Top-level testbench of mxu_top.
module mxu_tb;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         disp_valid;
  logic [95:0]  disp_uop;
  logic         disp_ready;
  logic         cmpl_valid;
  logic [15:0]  cmpl_data;
  logic         cmpl_ready;
  logic         ld_valid;
  logic [5:0]   ld_tag;
  logic [511:0] ld_data;
  logic         ld_ready;
  logic         st_valid;
  logic [511:0] st_data;
  logic         st_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

  assign rst_n = rst_level;
  assign ring_rst_n = ring_rst_level;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // DESIGN
  mxu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .disp_valid     (disp_valid),
    .disp_uop       (disp_uop),
    .disp_ready     (disp_ready),
    .cmpl_valid     (cmpl_valid),
    .cmpl_data      (cmpl_data),
    .cmpl_ready     (cmpl_ready),
    .ld_valid       (ld_valid),
    .ld_tag         (ld_tag),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .st_ready       (st_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PORT MODELS
  mxu_tb_dispatch u_dispatch (
    .clk        (clk),
    .disp_valid (disp_valid),
    .disp_uop   (disp_uop)
  );

  mxu_tb_cache u_cache (
    .clk      (clk),
    .ld_valid (ld_valid),
    .ld_tag   (ld_tag),
    .ld_data  (ld_data)
  );

  mxu_tb_sink u_sink (
    .clk        (clk),
    .cmpl_ready (cmpl_ready),
    .st_ready   (st_ready)
  );

  mxu_tb_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .disp_valid (disp_valid),
    .disp_uop   (disp_uop),
    .disp_ready (disp_ready),
    .cmpl_valid (cmpl_valid),
    .cmpl_data  (cmpl_data),
    .cmpl_ready (cmpl_ready),
    .ld_valid   (ld_valid),
    .ld_tag     (ld_tag),
    .ld_ready   (ld_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_ready   (st_ready)
  );

  mxu_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUNS
  mxu_tb_traffic  u_traffic ();
  mxu_tb_ordering u_ordering ();
  mxu_tb_cases    u_cases ();
  mxu_tb_resets   u_resets ();
  mxu_tb_regs     u_regs ();
  mxu_tb_loadpath u_loadpath ();

  // CLOCKS
  // ring_clk is 10 ns with a phase that depends on the seed.
  real          clk_high_ns;
  real          clk_low_ns;
  real          ring_phase_ns;
  int unsigned  seed;
  string        test;
  longint       cycle_limit;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 120000;
    bench::init(seed);
    rst_level = 0;
    ring_rst_level = 0;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    ring_phase_ns = 1.3 + 0.37 * real'(seed % 19);
    clk = 0;
    ring_clk = 0;
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #5.0 ring_clk = 1;
          #5.0 ring_clk = 0;
        end
      end
    join_none
    run();
  end

  // FIRST RESET
  // Both resets from time 0, outputs judged from cycle 20 on.
  task automatic first_reset();
    dispatch_hold = 1;
    clk_reset = 1;
    bench::wait_cycles(20);
    checking = 1;
    bench::wait_cycles(60);
    rst_level = 1;
    ring_rst_level = 1;
    bench::wait_cycles(12);
    clk_reset = 0;
    dispatch_hold = 0;
    bench::wait_ring_cycles(6);
  endtask

  // RUN LIST
  // +test names one run, or several separated by commas that run in turn.
  task automatic run();
    int start;
    first_reset();
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        run_named(test.substr(start, i - 1));
        bench::wait_idle();
        start = i + 1;
      end
    finish_run();
  endtask

  task automatic run_named(input string name);
    case (name)
      "workload": u_traffic.run_workload();
      "reorder":  u_traffic.run_reorder();
      "window": begin
        u_traffic.run_window();
        u_cases.run_case("misaligned");
      end
      "hazards": begin
        u_ordering.run_hazards();
        u_cases.run_case("mma_paths");
      end
      "stalls":   u_ordering.run_stalls();
      "conflict": u_ordering.run_conflict();
      "resets":   u_resets.run_resets();
      "ring":     u_regs.run_ring();
      "errors": begin
        u_ordering.run_errors();
        u_cases.run_case("errors");
      end
      "random": begin
        u_ordering.run_random();
        u_cases.run_case("random");
      end
      "loadpath": u_loadpath.run_loadpath();
      default:    bench::fail($sformatf("no run named %s", name));
    endcase
  endtask

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test=%s seed=%0d cycles=%0d lines=%0d beats=%0d completions=%0d steps=%0d errors=%0d", test, seed,
             cycle, count_lines, count_beats, count_cmpl, count_steps, error_count);
    if (error_count > 0)
      $display("BENCH FAIL %s", first_error);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (error_count > 0)
      finish_run();
    if (cycle > cycle_limit) begin
      bench::fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
  end

endmodule
