// Bank controller: read arbitration, the macro and the same-cycle write bypass.
module mxu_lane_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read requests of the head command, for every bank
  input  logic        c_valid,          // old destination, two banks from c_low_bank
  input  logic [1:0]  c_low_bank,
  input  logic [6:0]  c_entry,
  input  logic        store_valid,      // store line, two banks from store_low_bank
  input  logic [1:0]  store_low_bank,
  input  logic [6:0]  store_entry,
  input  logic        a_valid,
  input  logic [1:0]  a_bank,
  input  logic [6:0]  a_entry,
  input  logic        b_valid,
  input  logic [1:0]  b_bank,
  input  logic [6:0]  b_entry,
  output logic        c_grant,
  output logic        store_grant,
  output logic        a_grant,
  output logic        b_grant,

  // write port, already arbitrated
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // data of the read granted one cycle earlier
  output logic [63:0] read_data
);

  logic        c_here;
  logic        store_here;
  logic        a_here;
  logic        b_here;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] macro_data;
  logic        c_match;
  logic        store_match;
  logic        a_match;
  logic        b_match;
  logic        bypass_hit;
  logic        bypass_valid;
  logic [63:0] bypass_data;
  logic        bypass_clk;

  // READ ARBITRATION
  // Priority: old destination, store, A, B. The two reads of a pair always
  // win both of their banks, since the sequencer never sends a store read
  // with a step.
  assign c_here      = c_valid & (c_low_bank == BANK | c_low_bank + 2'd1 == BANK);
  assign store_here  = store_valid & (store_low_bank == BANK | store_low_bank + 2'd1 == BANK);
  assign a_here      = a_valid & a_bank == BANK;
  assign b_here      = b_valid & b_bank == BANK;

  assign c_grant     = c_here;
  assign store_grant = store_here & ~c_here;
  assign a_grant     = a_here & ~c_here & ~store_here;
  assign b_grant     = b_here & ~c_here & ~store_here & ~a_here;

  assign read_enable = c_here | store_here | a_here | b_here;

  always_comb begin
    if (c_here) begin
      read_address = c_entry;
    end else if (store_here) begin
      read_address = store_entry;
    end else if (a_here) begin
      read_address = a_entry;
    end else begin
      read_address = b_entry;
    end
  end

  // MACRO
  mxu_bank u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // WRITE BYPASS
  // The macro returns unknown data for an entry read and written on one edge,
  // so such a read takes the write data instead. Each request is compared
  // with the write address beside the arbitration, to keep the compare off
  // the path through the read address.
  assign c_match     = c_entry == write_address;
  assign store_match = store_entry == write_address;
  assign a_match     = a_entry == write_address;
  assign b_match     = b_entry == write_address;
  assign bypass_hit  = write_enable & (c_grant & c_match | store_grant & store_match | a_grant & a_match | b_grant & b_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= bypass_hit;
    end
  end

  mxu_icg u_bypass_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bypass_hit),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= write_data;
  end

  assign read_data = bypass_valid ? bypass_data : macro_data;

endmodule
