// Lane MAC array: operand register, products and sums of the 2 by 2 dot-product tile.
module mxu_lane_mac
  import mxu_pkg::*;
#(
  parameter int MACS_PER_LANE = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // step operands, one cycle after the A read grant
  input  logic                   step_valid,
  input  logic [EG_BITS-1:0]     step_a,
  input  logic [EG_BITS-1:0]     step_b,
  input  logic                   step_buffer,
  input  logic                   step_from_zero,
  input  logic                   step_last,

  // dot products to the accumulators
  output logic                   sum_valid,
  output logic                   sum_buffer,
  output logic [1:0]             sum_base,         // one-hot buffer to add to, or none
  output logic                   sum_last,
  output logic [1:0][1:0][17:0]  sums             // [row][column]
);

  localparam int DOTS = MACS_PER_LANE / 4;

  // The operand assignment is defined for a 2 by 2 tile only.
  if (DOTS != 4) begin : g_unsupported
    $fatal(1, "mxu_lane_mac supports MACS_PER_LANE = 16 only");
  end

  logic               operand_valid;
  logic [EG_BITS-1:0] operand_a;
  logic [EG_BITS-1:0] operand_b;
  logic               operand_buffer;
  logic               operand_from_zero;
  logic               operand_last;
  logic               product_valid;
  logic               product_buffer;
  logic               product_from_zero;
  logic               product_last;
  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= step_valid;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  // OPERAND REGISTER
  mxu_icg u_operand_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a         <= step_a;
    operand_b         <= step_b;
    operand_buffer    <= step_buffer;
    operand_from_zero <= step_from_zero;
    operand_last      <= step_last;
  end

  // PRODUCT STAGE
  mxu_icg u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_buffer    <= operand_buffer;
    product_from_zero <= operand_from_zero;
    product_last      <= operand_last;
  end

  // SUM STAGE
  mxu_icg u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_buffer    <= product_buffer;
    sum_base[0]   <= ~product_from_zero & ~product_buffer;
    sum_base[1]   <= ~product_from_zero & product_buffer;
    sum_last      <= product_last;
  end

  // DOT PRODUCTS
  // Row r of the tile takes bytes 4r to 4r+3 of A, and column c bytes 4c to
  // 4c+3 of B.
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      mxu_lane_dot u_dot (
        .product_clk (product_clk),
        .sum_clk     (sum_clk),
        .a           (operand_a[32*row +: 32]),
        .b           (operand_b[32*column +: 32]),
        .sum         (sums[row][column])
      );
    end
  end

endmodule
