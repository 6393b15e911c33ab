// Store beat assembly from the four lane quarters.
module mxu_store_collect
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [NUM_LANES-1:0]                lane_st_valid,
  input  logic [NUM_LANES-1:0][LANE_BITS-1:0] lane_st_data,

  output logic                                st_valid,
  output logic [LINE_BITS-1:0]                st_data,
  input  logic                                st_ready,
  output logic                                beat_taken
);

  logic [NUM_LANES-1:0] not_empty;
  logic [2:0]           read_pointer;

  // A beat leaves when every quarter holds its part.
  assign st_valid   = &not_empty;
  assign beat_taken = st_valid & st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, beat_taken};
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_quarter
    mxu_store_quarter u_quarter (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (lane_st_valid[l]),
      .push_data    (lane_st_data[l]),
      .pop          (beat_taken),
      .read_pointer (read_pointer),
      .not_empty    (not_empty[l]),
      .head_data    (st_data[LANE_BITS*l+:LANE_BITS])
    );
  end

endmodule
