// Lane command queue: a head register and eight slots, both loaded from the down bundle.
module mxu_lane_cmdq
  import mxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  lane_cmd_t  in_cmd,

  output logic       head_valid,
  output lane_cmd_t  head_cmd,
  output logic [1:0] head_a_bank,
  output logic [1:0] head_b_bank,
  output logic [1:0] head_c_bank,      // bank of the low element group
  output logic [1:0] head_store_bank,  // bank of the low element group
  input  logic       leave             // the head command has all of its reads granted
);

  localparam int POINTER_BITS = $clog2(LANE_CMD_SLOTS) + 1;

  // A command with the banks of its reads, found once on arrival so that the
  // read arbitration starts from registered bank numbers.
  typedef struct packed {
    lane_cmd_t  cmd;
    logic [1:0] a_bank;
    logic [1:0] b_bank;
    logic [1:0] c_bank;
    logic [1:0] store_bank;
  } queued_t;

  queued_t                   arriving;
  queued_t                   head;
  queued_t                   entries [LANE_CMD_SLOTS];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic                      empty;
  logic                      head_free;
  logic                      head_load;
  logic                      bypass;
  logic                      enqueue;
  logic                      dequeue;
  logic                      head_clk;
  logic [LANE_CMD_SLOTS-1:0] entry_clk;

  // ARRIVING COMMAND
  assign arriving.cmd        = in_cmd;
  assign arriving.a_bank     = bank_of(in_cmd.a_reg, in_cmd.a_idx);
  assign arriving.b_bank     = bank_of(in_cmd.b_reg, in_cmd.b_idx);
  assign arriving.c_bank     = bank_of(in_cmd.c_reg, {in_cmd.c_slot, 1'b0});
  assign arriving.store_bank = bank_of(in_cmd.s_reg, {in_cmd.s_line, 1'b0});

  // FLOW
  // A command goes straight into the head register when the queue is empty
  // and the head is free, so it starts in the cycle after it arrives.
  assign empty     = write_pointer == read_pointer;
  assign head_free = ~head_valid | leave;
  assign head_load = head_free & (~empty | in_valid);
  assign bypass    = head_free & empty & in_valid;
  assign enqueue   = in_valid & ~bypass;
  assign dequeue   = head_free & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (head_free) begin
        head_valid <= ~empty | in_valid;
      end
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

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

  // Credits bound the commands in the lane to the head and the slots.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(enqueue && !dequeue && write_pointer - read_pointer == POINTER_BITS'(LANE_CMD_SLOTS)));
    end
  end

  // HEAD REGISTER
  mxu_icg u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= empty ? arriving : entries[read_pointer[POINTER_BITS-2:0]];
  end

  assign head_cmd        = head.cmd;
  assign head_a_bank     = head.a_bank;
  assign head_b_bank     = head.b_bank;
  assign head_c_bank     = head.c_bank;
  assign head_store_bank = head.store_bank;

  // QUEUE SLOTS
  // The arriving command is copied into the tail slot whenever it is valid,
  // and the tail only advances when the command is not taken by the head.
  for (genvar slot = 0; slot < LANE_CMD_SLOTS; slot++) begin : g_entry
    queued_t entry;

    mxu_icg u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (in_valid & write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      entry <= arriving;
    end

    assign entries[slot] = entry;
  end

endmodule
