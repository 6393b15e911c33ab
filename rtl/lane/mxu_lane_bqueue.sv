// Lane B port register and the queue of broadcast B element groups.
module mxu_lane_bqueue
  import mxu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [EG_BITS-1:0] in_data,

  output logic               available,
  input  logic               pop,            // a step's A read is granted
  output logic [EG_BITS-1:0] popped_data     // the group popped one cycle earlier
);

  localparam int SLOT_BITS = $clog2(B_QUEUE_DEPTH);

  logic                     port_valid;
  logic [EG_BITS-1:0]       port_data;
  logic [EG_BITS-1:0]       entries [B_QUEUE_DEPTH];
  logic [SLOT_BITS:0]       write_pointer;
  logic [SLOT_BITS:0]       read_pointer;
  logic [SLOT_BITS-1:0]     popped_slot;
  logic                     port_clk;
  logic [B_QUEUE_DEPTH-1:0] entry_clk;

  assign available = write_pointer != read_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      port_valid <= in_valid;
      if (port_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // The popped slot is read one cycle later. It cannot be refilled before
  // then, because the sequencer keeps at most 14 groups queued in a lane.
  always_ff @(posedge clk) begin
    if (pop) begin
      popped_slot <= read_pointer[SLOT_BITS-1:0];
    end
  end

  assign popped_data = entries[popped_slot];

  // The check below is judged once reset has acted. The lane's reset comes
  // from the top's synchronizer, so from a random start (the top's
  // gate-level runs) the lane can run a few cycles on its start state
  // before its reset arrives.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(port_valid && !pop && write_pointer - read_pointer == (SLOT_BITS+1)'(B_QUEUE_DEPTH)));
    end
  end

  // PORT REGISTER
  mxu_icg u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  // QUEUE ENTRIES
  for (genvar slot = 0; slot < B_QUEUE_DEPTH; slot++) begin : g_entry
    mxu_icg u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (port_valid & write_pointer[SLOT_BITS-1:0] == SLOT_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    logic [EG_BITS-1:0] entry;

    always_ff @(posedge entry_clk[slot]) begin
      entry <= port_data;
    end

    assign entries[slot] = entry;
  end

endmodule
