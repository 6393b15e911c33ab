// Four-state run of mxu_top from an unknown start through both resets, checking every control output.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD_NS       = 1.111;
  localparam realtime RING_PERIOD_NS      = 10.0;
  localparam realtime RING_PHASE_NS       = 0.37;  // ring_clk is asynchronous, so no edge meets clk's
  localparam int      RST_CYCLES          = 64;    // rst_n minimum in clk cycles
  localparam int      RST_RING_CYCLES     = 4;     // and in ring_clk cycles
  localparam int      RING_RST_CYCLES     = 4;     // ring_rst_n minimum in ring_clk cycles
  localparam int      RING_RST_CLK_CYCLES = 5;     // and in clk cycles
  localparam int      CHECK_CYCLES        = 400;   // clk cycles checked after rst_n rises
  localparam int      CONTROLS            = 53;    // four clk handshakes, ring_out_valid, ring_out_data

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  // IDLE INPUTS
  // The ready inputs stay low, so that a valid held for its receiver would
  // keep an unknown from the start.
  logic         disp_valid = 1'b0;
  logic [95:0]  disp_uop = '0;
  logic         disp_ready;
  logic         cmpl_valid;
  logic [15:0]  cmpl_data;
  logic         cmpl_ready = 1'b0;
  logic         ld_valid = 1'b0;
  logic [5:0]   ld_tag = '0;
  logic [511:0] ld_data = '0;
  logic         ld_ready;
  logic         st_valid;
  logic [511:0] st_data;
  logic         st_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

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

  // CLOCKS
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both are low from time 0 and each rises just after the last edge of its
  // minimum length, so that it is low across exactly that many edges.
  int clk_edges = 0;
  int ring_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  initial begin
    wait (clk_edges >= RST_CYCLES && ring_edges >= RST_RING_CYCLES);
    #0.1;
    rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges >= RING_RST_CYCLES && clk_edges >= RING_RST_CLK_CYCLES);
    #0.1;
    ring_rst_n = 1'b1;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, from the
  // first falling edge after their reset port rises.
  string   names [CONTROLS];
  int      unknown_cycles [CONTROLS];
  int      first_unknown [CONTROLS];
  int      clk_checked = 0;
  int      ring_checked = 0;
  int      cmpl_data_unknown = 0;
  int      st_data_unknown = 0;

  initial begin
    names[0] = "disp_ready";
    names[1] = "cmpl_valid";
    names[2] = "ld_ready";
    names[3] = "st_valid";
    names[4] = "ring_out_valid";
    for (int bit_index = 0; bit_index < 48; bit_index++)
      names[5 + bit_index] = $sformatf("ring_out_data[%0d]", bit_index);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  function automatic void sample(input int index, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (first_unknown[index] < 0)
        first_unknown[index] = cycle;
      unknown_cycles[index]++;
    end
  endfunction

  always @(negedge clk)
    if (rst_n && clk_checked < CHECK_CYCLES) begin
      sample(0, disp_ready, clk_checked);
      sample(1, cmpl_valid, clk_checked);
      sample(2, ld_ready, clk_checked);
      sample(3, st_valid, clk_checked);
      if ($isunknown(cmpl_data))
        cmpl_data_unknown++;
      if ($isunknown(st_data))
        st_data_unknown++;
      clk_checked <= clk_checked + 1;
    end

  always @(negedge ring_clk)
    if (ring_rst_n && clk_checked < CHECK_CYCLES) begin
      sample(4, ring_out_valid, ring_checked);
      for (int bit_index = 0; bit_index < 48; bit_index++)
        sample(5 + bit_index, ring_out_data[bit_index], ring_checked);
      ring_checked <= ring_checked + 1;
    end

  // REPORT
  initial begin
    int failed;
    wait (clk_checked == CHECK_CYCLES);
    failed = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_cycles[index] > 0) begin
        $display("RESET_X unknown %s in %0d cycles, first in cycle %0d", names[index], unknown_cycles[index], first_unknown[index]);
        failed++;
      end
    $display("RESET_X data cmpl_data unknown in %0d of %0d cycles, st_data in %0d", cmpl_data_unknown, clk_checked, st_data_unknown);
    $display("RESET_X checked %0d output bits, %0d clk cycles, %0d ring_clk cycles, %0d unknown", CONTROLS, clk_checked, ring_checked, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * (RST_CYCLES + CHECK_CYCLES + 100));
    $display("RESET_X watchdog: %0d clk cycles checked", clk_checked);
    $finish;
  end

endmodule
