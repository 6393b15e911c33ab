// Reset synchronizers for both clocks and the registered clk reset tree.
module mxu_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       clk_rst_n,           // spine registers
  output logic [3:0] lane_rst_n,          // one register beside each lane
  output logic       ring_side_rst_n,
  output logic       clk_in_reset_ring    // clk domain in reset, seen in the ring domain
);

  logic       clk_sync_n;
  logic       tree_n;
  logic       spine_n;
  logic [3:0] lane_n;
  logic       clk_state_n;

  // CLK DOMAIN
  mxu_sync2 u_clk_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (clk_sync_n)
  );

  always_ff @(posedge clk) begin
    tree_n <= clk_sync_n;
  end

  // The spine output has the same depth as the lane outputs, so that spine
  // and lane registers leave reset on the same edge. Each register keeps
  // its own cell, because synthesis would otherwise merge the five.
  (* keep *)
  always_ff @(posedge clk) begin
    spine_n <= tree_n;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_n[k] <= tree_n;
    end
  end

  assign clk_rst_n  = spine_n;
  assign lane_rst_n = lane_n;

  // RING DOMAIN
  mxu_sync2 u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_side_rst_n)
  );

  // clk reset state
  mxu_sync2 u_state_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (spine_n),
    .sync_out (clk_state_n)
  );

  assign clk_in_reset_ring = ~clk_state_n;

endmodule
