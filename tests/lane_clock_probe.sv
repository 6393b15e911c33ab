// Watcher of one lane's gated clock, against a copy of the lane on the free-running clock.
module lane_clock_probe
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 lane_clk,        // the lane's clock pin
  input  logic                 rst_n,           // the lane's reset
  input  logic [DOWN_BITS-1:0] down,
  input  logic [UP_BITS-1:0]   up,
  input  logic [1:0]           skid,            // the lane's skid valids
  input  logic [303:0]         state,
  input  logic [UP_BITS-1:0]   copy_up,
  input  logic [303:0]         copy_state
);

  timeunit 1ns;
  timeprecision 1ps;

  // The lanes' clocks must stop within this many cycles of the bench
  // seeing the block idle.
  localparam int STOP_CYCLES = 8;

  longint  cycle;
  longint  lane_edges;
  longint  edges_seen;
  longint  stopped;            // edges with the lane's clock stopped, out of reset
  longint  counted;            // edges out of reset
  int      stretch;
  int      longest;            // longest run of stopped edges
  int      idle_cycles;
  int      errors;
  int      shown [string];     // errors printed, by rule
  string   first_error;
  bit      reset_seen;
  bit      out_of_reset;
  bit      valid_before;       // a valid on either bundle before this edge
  bit      ready_low_before;   // ld_ready low before this edge
  bit [1:0] skid_before;

  initial begin
    cycle = 0;
    lane_edges = 0;
    edges_seen = 0;
    stopped = 0;
    counted = 0;
    stretch = 0;
    longest = 0;
    idle_cycles = 0;
    errors = 0;
    first_error = "";
    reset_seen = 0;
    out_of_reset = 0;
    valid_before = 0;
    ready_low_before = 0;
    skid_before = 0;
  end

  // The first errors of each rule are printed, so that a rule broken late
  // in a run still shows behind another broken from reset on.
  function automatic void fail(input string rule, input string what);
    if (errors == 0)
      first_error = $sformatf("%m cycle %0d: %s", cycle, what);
    if (!shown.exists(rule))
      shown[rule] = 0;
    if (shown[rule] < 4) begin
      $display("ERROR clock watch %m cycle %0d: %s", cycle, what);
      shown[rule]++;
    end
    errors++;
  endfunction

  always @(posedge lane_clk)
    lane_edges++;

  // Sampled at the falling edge, where each signal holds the value that the
  // next rising edge acts on, and the lane's count shows whether the last
  // rising edge reached it.
  always @(negedge clk) begin
    down_t down_fields;
    up_t   up_fields;
    bit    edge_passed;
    cycle++;
    down_fields = down_t'(down);
    up_fields = up_t'(up);
    edge_passed = lane_edges != edges_seen;
    edges_seen = lane_edges;

    if (out_of_reset) begin
      counted++;
      if (edge_passed) begin
        stretch = 0;
      end else begin
        stopped++;
        stretch++;
        if (stretch > longest)
          longest = stretch;
      end

      // BUNDLES
      // A transfer on either bundle, or a line held behind a low ld_ready,
      // needs the edge that follows it. The skid valids tell a line held in
      // traffic from the low ld_ready of a lane just out of reset.
      if (!edge_passed && valid_before)
        fail("valid", "lane clock stopped at an edge that a bundle valid needs");
      if (!edge_passed && ready_low_before)
        fail(skid_before != 0 ? "held" : "ready",
             $sformatf("lane clock stopped at an edge that a low ld_ready needs, skid valids %b", skid_before));

      // IDLE
      if (idle_cycles >= STOP_CYCLES && edge_passed)
        fail("idle", $sformatf("lane clock running after %0d idle cycles", idle_cycles));
    end

    // COPY
    // The lane and its copy must agree in every cycle once reset has acted.
    if (reset_seen && rst_n) begin
      if (up !== copy_up)
        fail("up", $sformatf("up bundle %h, the copy on the free-running clock %h", up, copy_up));
      if (state !== copy_state)
        fail("state", $sformatf("lane state differs from the copy on the free-running clock in bits %h", state ^ copy_state));
    end

    valid_before = down_fields.cmd_valid || down_fields.ld_valid || down_fields.b_valid || up_fields.cmd_credit
                   || up_fields.b_valid || up_fields.st_valid || up_fields.wb_done;
    ready_low_before = !up_fields.ld_ready;
    skid_before = skid;
    if (!rst_n)
      reset_seen = 1;
    out_of_reset = reset_seen && rst_n;
    // Idle as the bench sees it: nothing to offer, held or owed.
    idle_cycles = mxu_tb_pkg::bench::idle() && out_of_reset ? idle_cycles + 1 : 0;
  end

endmodule
