// Lane up bundle registers, with the data fields gated by their valids.
module mxu_lane_upreg
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 credit,
  input  logic                 source_valid,
  input  logic [2:0]           source_seq,
  input  logic [EG_BITS-1:0]   source_data,
  input  logic                 store_valid,
  input  logic [LANE_BITS-1:0] store_data,
  input  logic                 writeback_done,

  output logic                 cmd_credit,
  output logic                 b_valid,
  output logic [2:0]           b_seq,
  output logic [EG_BITS-1:0]   b_data,
  output logic                 st_valid,
  output logic [LANE_BITS-1:0] st_data,
  output logic                 wb_done
);

  logic source_clk;
  logic store_clk;

  // VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
      b_valid    <= 1'b0;
      st_valid   <= 1'b0;
      wb_done    <= 1'b0;
    end else begin
      cmd_credit <= credit;
      b_valid    <= source_valid;
      st_valid   <= store_valid;
      wb_done    <= writeback_done;
    end
  end

  // B SOURCE DATA
  mxu_icg u_source_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (source_valid),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  always_ff @(posedge source_clk) begin
    b_seq  <= source_seq;
    b_data <= source_data;
  end

  // STORE DATA
  mxu_icg u_store_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (store_valid),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    st_data <= store_data;
  end

endmodule
