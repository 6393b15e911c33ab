// One dot product of four signed byte pairs, as a product stage and a sum stage.
module mxu_lane_dot (
  input  logic               product_clk,
  input  logic               sum_clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  output logic signed [17:0] sum
);

  logic signed [15:0] products [4];
  logic signed [16:0] pair_low;
  logic signed [16:0] pair_high;

  // PRODUCTS
  always_ff @(posedge product_clk) begin
    for (int term = 0; term < 4; term++) begin
      products[term] <= $signed(a[8*term +: 8]) * $signed(b[8*term +: 8]);
    end
  end

  // SUM OF FOUR
  assign pair_low  = 17'(products[0]) + 17'(products[1]);
  assign pair_high = 17'(products[2]) + 17'(products[3]);

  always_ff @(posedge sum_clk) begin
    sum <= 18'(pair_low) + 18'(pair_high);
  end

endmodule
