// Reorder buffer and in-order broadcast of B element groups.
module mxu_broadcast
  import mxu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [NUM_LANES-1:0]              lane_b_valid,
  input  logic [NUM_LANES-1:0][2:0]         lane_b_seq,
  input  logic [NUM_LANES-1:0][EG_BITS-1:0] lane_b_data,

  output logic                              bcast_fire,       // a sequence number is free again
  output logic                              bcast_valid,
  output logic [EG_BITS-1:0]                bcast_data
);

  logic [B_SEQS-1:0]               entry_valid;
  logic [B_SEQS-1:0][EG_BITS-1:0]  entry_data;
  logic [B_SEQS-1:0]               entry_write;
  logic [B_SEQS-1:0][EG_BITS-1:0]  entry_write_data;
  logic [B_SEQS-1:0]               entry_clk;
  logic [2:0]                      bcast_seq;
  logic [EG_BITS-1:0]              bypass_data;
  logic [EG_BITS-1:0]              bcast_next;
  logic [B_SEQS-1:0]               bcast_mask;
  logic                            bcast_clk;

  // REORDER ENTRIES
  // Sequence numbers in flight are distinct, so at most one lane writes an
  // entry in a cycle.
  always_comb begin
    entry_write      = '0;
    entry_write_data = '0;
    for (int s = 0; s < B_SEQS; s++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_b_valid[l] && lane_b_seq[l] == 3'(s)) begin
          entry_write[s]      = 1'b1;
          entry_write_data[s] = entry_write_data[s] | lane_b_data[l];
        end
      end
    end
  end

  for (genvar s = 0; s < B_SEQS; s++) begin : g_entry
    mxu_icg u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[s]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[s])
    );

    logic [EG_BITS-1:0] data;

    always_ff @(posedge entry_clk[s]) begin
      data <= entry_write_data[s];
    end

    assign entry_data[s] = data;
  end

  // BROADCAST
  // A group that returns with the next sequence number goes straight to the
  // broadcast register, which saves a cycle of the B round trip.
  assign bcast_fire = entry_valid[bcast_seq] | entry_write[bcast_seq];
  always_comb begin
    bypass_data = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (lane_b_valid[l] && lane_b_seq[l] == bcast_seq) begin
        bypass_data = bypass_data | lane_b_data[l];
      end
    end
  end

  assign bcast_next = entry_valid[bcast_seq] ? entry_data[bcast_seq] : bypass_data;
  assign bcast_mask = B_SEQS'(bcast_fire) << bcast_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      bcast_seq   <= 3'd0;
      bcast_valid <= 1'b0;
    end else begin
      entry_valid <= (entry_valid | entry_write) & ~bcast_mask;
      bcast_seq   <= bcast_seq + {2'd0, bcast_fire};
      bcast_valid <= bcast_fire;
    end
  end

  mxu_icg u_bcast_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bcast_fire),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= bcast_next;
  end

endmodule
