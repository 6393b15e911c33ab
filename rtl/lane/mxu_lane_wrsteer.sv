// Bank write steering: places the load line and the writeback on the four banks.
module mxu_lane_wrsteer
  import mxu_pkg::*;
(
  // oldest load line, in skid 0 or the port register
  input  logic                 load_grant,
  input  logic                 load_from_skid,
  input  logic [6:0]           load_entry,
  input  logic [3:0]           load_banks,
  input  logic [3:0]           load_low_bank,
  input  logic [LANE_BITS-1:0] port_data,
  input  logic [LANE_BITS-1:0] skid_data,

  // accumulator writeback, low and high element group
  input  logic [1:0]           writeback_pending,
  input  logic [1:0]           writeback_bank,      // bank of the low group
  input  logic [4:0]           writeback_reg,
  input  logic [2:0]           writeback_slot,
  input  logic [LANE_BITS-1:0] writeback_data,
  output logic [3:0]           writeback_request,
  input  logic [3:0]           writeback_grant,
  output logic [1:0]           writeback_written,

  // bank write ports
  output logic [3:0]           write_enable,
  output logic [3:0][6:0]      write_address,
  output logic [3:0][63:0]     write_data
);

  logic [3:0] writeback_low;
  logic [3:0] writeback_high;
  logic [6:0] writeback_entry;
  logic [3:0] load_here;
  logic [3:0] port_low;
  logic [3:0] port_high;
  logic [3:0] skid_low;
  logic [3:0] skid_high;
  logic [3:0] group_low;
  logic [3:0] group_high;

  // WRITEBACK REQUESTS
  assign writeback_low     = 4'b0001 << writeback_bank;
  assign writeback_high    = {writeback_low[2:0], writeback_low[3]};
  assign writeback_entry   = entry_of(writeback_reg, {writeback_slot, 1'b0});
  assign writeback_request = writeback_low & {4{writeback_pending[0]}} | writeback_high & {4{writeback_pending[1]}};

  assign writeback_written[0] = |(writeback_grant & writeback_low);
  assign writeback_written[1] = |(writeback_grant & writeback_high);

  // WRITE PORTS
  // One-hot selects for each bank, so that no select passes through another
  // multiplexer before it reaches the data bits.
  assign load_here  = {4{load_grant}} & load_banks;
  assign port_low   = load_here & ~{4{load_from_skid}} & load_low_bank;
  assign port_high  = load_here & ~{4{load_from_skid}} & ~load_low_bank;
  assign skid_low   = load_here & {4{load_from_skid}} & load_low_bank;
  assign skid_high  = load_here & {4{load_from_skid}} & ~load_low_bank;
  assign group_low  = ~load_here & writeback_low;
  assign group_high = ~load_here & ~writeback_low;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_enable[bank]  = load_here[bank] | writeback_grant[bank];
      write_address[bank] = load_here[bank] ? load_entry : writeback_entry;
      write_data[bank]    = {64{port_low[bank]}} & port_data[63:0]
                          | {64{port_high[bank]}} & port_data[127:64]
                          | {64{skid_low[bank]}} & skid_data[63:0]
                          | {64{skid_high[bank]}} & skid_data[127:64]
                          | {64{group_low[bank]}} & writeback_data[63:0]
                          | {64{group_high[bank]}} & writeback_data[127:64];
    end
  end

endmodule
