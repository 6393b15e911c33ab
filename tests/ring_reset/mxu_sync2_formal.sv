// Formal stand-in for the two-flop synchronizer, with a first stage that may sample late.
module mxu_sync2 #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] previous_input;    // input at the previous edge of clk
  logic [WIDTH-1:0] sampled;

  // A bit that changed since the previous edge may still be caught at its
  // old value, and is then caught one edge later.
`ifdef IDEAL_SYNC
  assign sampled = async_in;
`else
  (* anyseq *) logic [WIDTH-1:0] late;

  assign sampled = (late & previous_input) | (~late & async_in);
`endif

  always_ff @(posedge clk) begin
    previous_input <= async_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= {WIDTH{RESET_VALUE}};
      sync_out    <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage <= sampled;
      sync_out    <= first_stage;
    end
  end

endmodule
