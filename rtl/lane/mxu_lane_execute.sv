// Read grants for the head command, and the return of read data to its users.
module mxu_lane_execute
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                lane_id,

  // head command
  input  logic                      head_valid,
  input  lane_cmd_t                 head_cmd,
  input  logic [1:0]                head_a_bank,
  input  logic [1:0]                head_b_bank,
  input  logic [1:0]                head_c_bank,
  input  logic [1:0]                head_store_bank,
  output logic                      leave,

  // load lines still to be written
  input  logic [2:0]                held_valid,
  input  logic [2:0][4:0]           held_reg,
  input  logic [2:0][2:0]           held_line,

  // B queue and accumulator state
  input  logic                      b_available,
  output logic                      b_pop,
  input  logic                      buffer_free,     // the next buffer to allocate is free
  input  logic                      next_buffer,
  output logic                      allocate,

  // read requests to every bank
  output logic                      c_request,
  output logic [1:0]                c_low_bank,
  output logic [6:0]                c_entry,
  output logic                      store_request,
  output logic [1:0]                store_low_bank,
  output logic [6:0]                store_entry,
  output logic                      a_request,
  output logic [1:0]                a_bank,
  output logic [6:0]                a_entry,
  output logic                      b_request,
  output logic [1:0]                b_bank,
  output logic [6:0]                b_entry,
  input  logic [NUM_BANKS-1:0]      c_grant,
  input  logic [NUM_BANKS-1:0]      store_grant,
  input  logic [NUM_BANKS-1:0]      a_grant,
  input  logic [NUM_BANKS-1:0]      b_grant,

  // bank read data, one cycle after the grant
  input  logic [NUM_BANKS-1:0][63:0] bank_data,

  // step operands to the MAC array
  output logic                      step_valid,
  output logic [EG_BITS-1:0]        step_a,
  output logic                      step_buffer,
  output logic                      step_from_zero,
  output logic                      step_last,

  // old destination to the accumulators
  output logic                      c_valid,
  output logic                      c_buffer,
  output logic [LANE_BITS-1:0]      c_data,

  // B source and store data to the up bundle
  output logic                      source_valid,
  output logic [2:0]                source_seq,
  output logic [EG_BITS-1:0]        source_data,
  output logic                      store_valid,
  output logic [LANE_BITS-1:0]      store_data
);

  logic       c_needed;
  logic       b_mine;
  logic       a_done;
  logic       c_done;
  logic       b_done;
  logic       store_done;
  logic       a_held;
  logic       c_held;
  logic       b_held;
  logic       store_held;
  logic       buffer_ready;
  logic       c_granted;
  logic       a_granted;
  logic       b_granted;
  logic       store_granted;
  logic       a_finished;
  logic       c_finished;
  logic       b_finished;
  logic       store_finished;
  logic [1:0] c_high_bank;
  logic [1:0] store_high_bank;

  logic [1:0] a_read_bank;
  logic [1:0] c_read_bank;
  logic [1:0] b_read_bank;
  logic [1:0] store_read_bank;

  // ADDRESSES
  assign a_bank          = head_a_bank;
  assign a_entry         = entry_of(head_cmd.a_reg, head_cmd.a_idx);
  assign b_bank          = head_b_bank;
  assign b_entry         = entry_of(head_cmd.b_reg, head_cmd.b_idx);
  assign c_low_bank      = head_c_bank;
  assign c_high_bank     = c_low_bank + 2'd1;
  assign c_entry         = entry_of(head_cmd.c_reg, {head_cmd.c_slot, 1'b0});
  assign store_low_bank  = head_store_bank;
  assign store_high_bank = store_low_bank + 2'd1;
  assign store_entry     = entry_of(head_cmd.s_reg, {head_cmd.s_line, 1'b0});

  // LOAD HAZARDS
  // A read waits while its line is in the load port register or skid and is
  // not written in this cycle. A line written in this cycle reaches the read
  // through the bank's bypass.
  always_comb begin
    a_held     = 1'b0;
    c_held     = 1'b0;
    b_held     = 1'b0;
    store_held = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      a_held     = a_held     | held_valid[entry] & held_reg[entry] == head_cmd.a_reg & held_line[entry] == head_cmd.a_idx[3:1];
      c_held     = c_held     | held_valid[entry] & held_reg[entry] == head_cmd.c_reg & held_line[entry] == head_cmd.c_slot;
      b_held     = b_held     | held_valid[entry] & held_reg[entry] == head_cmd.b_reg & held_line[entry] == head_cmd.b_idx[3:1];
      store_held = store_held | held_valid[entry] & held_reg[entry] == head_cmd.s_reg & held_line[entry] == head_cmd.s_line;
    end
  end

  // REQUESTS
  // The old destination is read into the buffer no later than the first A
  // read, and it always wins both of its banks, so an A read may go with it.
  assign c_needed      = head_cmd.a_en & head_cmd.first & head_cmd.acc;
  assign b_mine        = head_cmd.b_en & head_cmd.b_lane == lane_id;
  assign buffer_ready  = ~head_cmd.first | buffer_free;

  assign c_request     = head_valid & c_needed & ~c_done & buffer_free & ~c_held;
  assign a_request     = head_valid & head_cmd.a_en & ~a_done & b_available & buffer_ready & ~a_held
                       & (~c_needed | c_done | c_request);
  assign b_request     = head_valid & b_mine & ~b_done & ~b_held;
  assign store_request = head_valid & head_cmd.s_en & ~store_done & ~store_held;

  // GRANTS
  assign c_granted      = c_grant[c_low_bank] & c_grant[c_high_bank];
  assign a_granted      = |a_grant;
  assign b_granted      = |b_grant;
  assign store_granted  = store_grant[store_low_bank] & store_grant[store_high_bank];

  assign a_finished     = ~head_cmd.a_en | a_done | a_granted;
  assign c_finished     = ~c_needed | c_done | c_granted;
  assign b_finished     = ~b_mine | b_done | b_granted;
  assign store_finished = ~head_cmd.s_en | store_done | store_granted;
  assign leave          = head_valid & a_finished & c_finished & b_finished & store_finished;

  assign b_pop          = a_granted;
  assign allocate       = a_granted & head_cmd.first;

  // DONE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || leave) begin
      a_done     <= 1'b0;
      c_done     <= 1'b0;
      b_done     <= 1'b0;
      store_done <= 1'b0;
    end else begin
      a_done     <= a_done | a_granted;
      c_done     <= c_done | c_granted;
      b_done     <= b_done | b_granted;
      store_done <= store_done | store_granted;
    end
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      c_valid      <= 1'b0;
      source_valid <= 1'b0;
      store_valid  <= 1'b0;
    end else begin
      step_valid   <= a_granted;
      c_valid      <= c_granted;
      source_valid <= b_granted;
      store_valid  <= store_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (a_granted) begin
      a_read_bank    <= a_bank;
      step_buffer    <= head_cmd.first ? next_buffer : ~next_buffer;
      step_from_zero <= head_cmd.first & ~head_cmd.acc;
      step_last      <= head_cmd.last;
    end
    if (c_granted) begin
      c_read_bank <= c_low_bank;
      c_buffer    <= next_buffer;
    end
    if (b_granted) begin
      b_read_bank <= b_bank;
      source_seq  <= head_cmd.b_seq;
    end
    if (store_granted) begin
      store_read_bank <= store_low_bank;
    end
  end

  // READ DATA RETURN
  assign step_a      = bank_data[a_read_bank];
  assign c_data      = {bank_data[c_read_bank + 2'd1], bank_data[c_read_bank]};
  assign source_data = bank_data[b_read_bank];
  assign store_data  = {bank_data[store_read_bank + 2'd1], bank_data[store_read_bank]};

endmodule
