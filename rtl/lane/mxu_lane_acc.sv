// Lane accumulators: two INT32 tile buffers with their allocation and writeback.
module mxu_lane_acc
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation by a first step
  input  logic                  allocate,
  input  logic [4:0]            allocate_reg,
  input  logic [2:0]            allocate_slot,
  input  logic [1:0]            allocate_bank,     // bank of the low group
  output logic                  buffer_free,
  output logic                  next_buffer,

  // old destination
  input  logic                  c_valid,
  input  logic                  c_buffer,
  input  logic [LANE_BITS-1:0]  c_data,

  // dot products
  input  logic                  sum_valid,
  input  logic                  sum_buffer,
  input  logic [1:0]            sum_base,          // one-hot buffer to add to, or none
  input  logic                  sum_last,
  input  logic [1:0][1:0][17:0] sums,

  // writeback of the oldest finished buffer
  output logic [1:0]            writeback_pending,
  output logic [1:0]            writeback_bank,
  output logic [4:0]            writeback_reg,
  output logic [2:0]            writeback_slot,
  output logic [LANE_BITS-1:0]  writeback_data,
  input  logic [1:0]            writeback_written,
  output logic                  writeback_done
);

  logic [1:0]           busy;
  logic                 writeback_buffer;
  logic [1:0][1:0]      halves;           // halves still to write, per buffer
  logic [4:0]           destination_reg  [2];
  logic [2:0]           destination_slot [2];
  logic [1:0]           destination_bank [2];
  logic [LANE_BITS-1:0] buffers [2];
  logic [LANE_BITS-1:0] base;
  logic [LANE_BITS-1:0] result;
  logic [1:0]           remaining;
  logic [1:0]           buffer_clk;

  // ALLOCATION
  // Buffers are used in turn, so writebacks leave in operation order.
  assign buffer_free = ~busy[next_buffer];

  always_ff @(posedge clk) begin
    if (allocate) begin
      destination_reg[next_buffer]  <= allocate_reg;
      destination_slot[next_buffer] <= allocate_slot;
      destination_bank[next_buffer] <= allocate_bank;
    end
  end

  // WRITEBACK
  assign writeback_pending = halves[writeback_buffer];
  assign writeback_reg     = destination_reg[writeback_buffer];
  assign writeback_slot    = destination_slot[writeback_buffer];
  assign writeback_bank    = destination_bank[writeback_buffer];
  assign writeback_data    = buffers[writeback_buffer];
  assign remaining         = writeback_pending & ~writeback_written;
  assign writeback_done    = |writeback_pending & ~|remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy             <= 2'b00;
      next_buffer      <= 1'b0;
      writeback_buffer <= 1'b0;
      halves           <= '0;
    end else begin
      if (allocate) begin
        busy[next_buffer] <= 1'b1;
        next_buffer       <= ~next_buffer;
      end
      halves[writeback_buffer] <= remaining;
      if (sum_valid && sum_last) begin
        halves[sum_buffer] <= 2'b11;
      end
      if (writeback_done) begin
        busy[writeback_buffer] <= 1'b0;
        writeback_buffer       <= ~writeback_buffer;
      end
    end
  end

  // ACCUMULATE
  // The accumulator for row r and column c is bits 32c+31:32c of the row's
  // element group, and row 1 is the high group. The base comes through a
  // registered one-hot select, one gate ahead of the adder.
  assign base = {LANE_BITS{sum_base[0]}} & buffers[0] | {LANE_BITS{sum_base[1]}} & buffers[1];

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      assign result[64*row + 32*column +: 32] = base[64*row + 32*column +: 32] + {{14{sums[row][column][17]}}, sums[row][column]};
    end
  end

  // BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic c_load;
    logic sum_load;

    assign c_load   = c_valid & c_buffer == 1'(buffer);
    assign sum_load = sum_valid & sum_buffer == 1'(buffer);

    mxu_icg u_buffer_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (c_load | sum_load),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[buffer])
    );

    logic [LANE_BITS-1:0] tile;

    always_ff @(posedge buffer_clk[buffer]) begin
      tile <= c_load ? c_data : result;
    end

    assign buffers[buffer] = tile;
  end

endmodule
