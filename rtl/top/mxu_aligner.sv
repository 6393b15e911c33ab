// Align register, byte aligner and the lane distribution register.
module mxu_aligner
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // INCOMING LINE
  input  logic                 load,
  input  logic [LINE_BITS-1:0] load_data,
  input  logic [2:0]           load_slot,
  input  logic [4:0]           load_reg,
  input  logic [3:0]           load_index,       // memory line of the load
  input  logic [5:0]           load_offset,      // 0 for an aligned load
  output logic                 free,             // the align register can take a line at this edge

  // DISTRIBUTION
  input  logic                 lanes_ready,      // registered copies of every lane's ld_ready
  output logic                 align_valid,      // a line may enter the distribution register
  output logic                 dist_valid,
  output logic [2:0]           dist_slot,
  output logic [4:0]           dist_reg,
  output logic [2:0]           dist_line,
  output logic [LINE_BITS-1:0] dist_data
);

  logic [LINE_BITS-1:0]   align_data;
  logic [2:0]             align_slot;
  logic [4:0]             align_reg;
  logic [3:0]             align_index;
  logic [5:0]             align_offset;
  logic                   align_misaligned;
  logic                   align_to_dist;
  logic                   align_moves;
  logic                   hold_load;
  logic                   dist_load;
  logic [LINE_BITS-1:0]   hold_data;
  logic [2*LINE_BITS-1:0] window;
  logic [7:0]             shift_32 [95];
  logic [7:0]             shift_16 [79];
  logic [7:0]             shift_8 [71];
  logic [7:0]             shift_4 [67];
  logic [7:0]             shift_2 [65];
  logic [LINE_BITS-1:0]   aligned;
  logic                   align_clk;
  logic                   hold_clk;
  logic                   dist_clk;

  // ALIGN REGISTER
  // Memory line 0 of a misaligned load only fills the hold register, so it
  // moves on without the distribution register.
  assign align_misaligned = align_offset != 6'd0;
  assign align_to_dist    = align_valid & (~align_misaligned | align_index != 4'd0);
  assign align_moves      = align_valid & (~align_to_dist | lanes_ready);
  assign free             = ~align_valid | align_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= load | (align_valid & ~align_moves);
    end
  end

  mxu_icg u_align_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_data   <= load_data;
    align_slot   <= load_slot;
    align_reg    <= load_reg;
    align_index  <= load_index;
    align_offset <= load_offset;
  end

  // HOLD REGISTER
  assign hold_load = align_moves & align_misaligned;

  mxu_icg u_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= align_data;
  end

  // BYTE ALIGNER
  // Register line i-1 is the upper part of memory line i-1 followed by the
  // lower part of memory line i. An aligned line shifts by zero. The shift
  // runs in six byte stages, largest first, each only as wide as the bytes
  // that can still reach the output.
  assign window = {align_data, align_misaligned ? hold_data : align_data};

  always_comb begin
    for (int i = 0; i < 95; i++) begin
      shift_32[i] = align_offset[5] ? window[8*(i+32)+:8] : window[8*i+:8];
    end
    for (int i = 0; i < 79; i++) begin
      shift_16[i] = align_offset[4] ? shift_32[i+16] : shift_32[i];
    end
    for (int i = 0; i < 71; i++) begin
      shift_8[i] = align_offset[3] ? shift_16[i+8] : shift_16[i];
    end
    for (int i = 0; i < 67; i++) begin
      shift_4[i] = align_offset[2] ? shift_8[i+4] : shift_8[i];
    end
    for (int i = 0; i < 65; i++) begin
      shift_2[i] = align_offset[1] ? shift_4[i+2] : shift_4[i];
    end
    for (int i = 0; i < 64; i++) begin
      aligned[8*i+:8] = align_offset[0] ? shift_2[i+1] : shift_2[i];
    end
  end

  // DISTRIBUTION REGISTER
  // Each line is offered to the lanes for exactly one cycle.
  assign dist_load = align_moves & align_to_dist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
    end else begin
      dist_valid <= dist_load;
    end
  end

  mxu_icg u_dist_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dist_load),
    .scan_en   (scan_en),
    .gated_clk (dist_clk)
  );

  always_ff @(posedge dist_clk) begin
    dist_slot <= align_slot;
    dist_reg  <= align_reg;
    dist_line <= align_misaligned ? 3'(align_index - 4'd1) : align_index[2:0];
    dist_data <= aligned;
  end

endmodule
