// One lane's quarter FIFO of store read data.
module mxu_store_quarter
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_data,
  input  logic                 pop,
  input  logic [2:0]           read_pointer,     // shared by the four quarters
  output logic                 not_empty,
  output logic [LANE_BITS-1:0] head_data
);

  logic [STORE_CREDITS-1:0][LANE_BITS-1:0] entry_data;
  logic [STORE_CREDITS-1:0] entry_clk;
  logic [2:0]               write_pointer;
  logic [3:0]               count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      count         <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign not_empty = count != 4'd0;
  // one-hot read select, an AND-OR tree
  always_comb begin
    head_data = '0;
    for (int e = 0; e < STORE_CREDITS; e++) begin
      head_data = head_data | ({LANE_BITS{read_pointer == 3'(e)}} & entry_data[e]);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < STORE_CREDITS; e++) begin : g_entry
    mxu_icg u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & write_pointer == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [LANE_BITS-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= push_data;
    end

    assign entry_data[e] = data;
  end

endmodule
