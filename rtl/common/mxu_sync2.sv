// Two-flop synchronizer for levels that come from another clock domain.
module mxu_sync2 #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronous; tie high for a reset synchronizer
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= {WIDTH{RESET_VALUE}};
      sync_out    <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
