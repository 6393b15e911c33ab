// Lane load port: boundary register, two skid entries and the registered ready.
module mxu_lane_ldport
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // down bundle
  input  logic                 in_valid,
  input  logic [4:0]           in_reg,
  input  logic [2:0]           in_line,
  input  logic [LANE_BITS-1:0] in_data,
  output logic                 ld_ready,

  // oldest line, to the bank write arbiter and steering
  output logic                 write_valid,
  output logic                 write_from_skid,   // else from the port register
  output logic [6:0]           write_entry,
  output logic [3:0]           write_banks,       // both banks of the line
  output logic [3:0]           write_low_bank,    // bank of local element group 2L
  output logic [LANE_BITS-1:0] port_data,
  output logic [LANE_BITS-1:0] skid_data,
  input  logic                 write_grant,

  // lines still to be written: skid 0, skid 1, port register
  output logic [2:0]           held_valid,
  output logic [2:0][4:0]      held_reg,
  output logic [2:0][2:0]      held_line
);

  // A line with its banks, decoded on arrival so that the bank write
  // steering starts from registers.
  typedef struct packed {
    logic [4:0]           vreg;
    logic [2:0]           line;
    logic [3:0]           banks;
    logic [3:0]           low_bank;
    logic [LANE_BITS-1:0] data;
  } load_line_t;

  logic          port_valid;
  logic [3:0]    arriving_low;
  load_line_t    port_line;
  logic [1:0]    skid_valid;
  load_line_t    skid0_line;
  load_line_t    skid1_line;

  logic          skid0_load;
  logic          skid0_from_port;
  logic          skid1_load;
  logic [1:0]    next_skid_valid;
  logic          port_keeps;

  logic          port_clk;
  logic          skid0_clk;
  logic          skid1_clk;

  // WRITE CANDIDATE
  // Lines are written oldest first: skid 0, then skid 1, then the port
  // register. The data is chosen in the steering, beside the bank select.
  assign write_valid     = skid_valid[0] | port_valid;
  assign write_from_skid = skid_valid[0];
  assign write_entry     = skid_valid[0] ? entry_of(skid0_line.vreg, {skid0_line.line, 1'b0})
                                         : entry_of(port_line.vreg, {port_line.line, 1'b0});
  assign write_banks     = skid_valid[0] ? skid0_line.banks : port_line.banks;
  assign write_low_bank  = skid_valid[0] ? skid0_line.low_bank : port_line.low_bank;
  assign port_data       = port_line.data;
  assign skid_data       = skid0_line.data;

  // HELD LINES
  assign held_valid[0] = skid_valid[0] & ~write_grant;
  assign held_valid[1] = skid_valid[1];
  assign held_valid[2] = port_valid & (skid_valid[0] | ~write_grant);
  assign held_reg[0]   = skid0_line.vreg;
  assign held_reg[1]   = skid1_line.vreg;
  assign held_reg[2]   = port_line.vreg;
  assign held_line[0]  = skid0_line.line;
  assign held_line[1]  = skid1_line.line;
  assign held_line[2]  = port_line.line;

  // SKID MOVES
  // A line left in the port register moves into the skid, so that the port
  // register is free for the next arrival. With both skid entries full and no
  // grant it stays where it is. The spine stops two lines after ld_ready
  // falls, so no line is lost while at most two grants in a row are withheld.
  always_comb begin
    skid0_load      = 1'b0;
    skid0_from_port = 1'b1;
    skid1_load      = 1'b0;
    next_skid_valid = skid_valid;
    port_keeps      = 1'b0;
    if (!skid_valid[0]) begin
      skid0_load         = port_valid & ~write_grant;
      next_skid_valid[0] = port_valid & ~write_grant;
    end else if (!skid_valid[1]) begin
      if (write_grant) begin
        skid0_load         = port_valid;
        next_skid_valid[0] = port_valid;
      end else begin
        skid1_load         = port_valid;
        next_skid_valid[1] = port_valid;
      end
    end else if (write_grant) begin
      skid0_load         = 1'b1;
      skid0_from_port    = 1'b0;
      skid1_load         = port_valid;
      next_skid_valid[1] = port_valid;
    end else begin
      port_keeps = port_valid;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 2'b00;
      ld_ready   <= 1'b0;
    end else begin
      port_valid <= in_valid | port_keeps;
      skid_valid <= next_skid_valid;
      ld_ready   <= ~next_skid_valid[0];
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

  // no line arrives while the port register holds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && port_keeps));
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

  // Element group 2L+1 lies in the bank after the one of 2L.
  assign arriving_low = 4'b0001 << bank_of(in_reg, {in_line, 1'b0});

  always_ff @(posedge port_clk) begin
    port_line.vreg     <= in_reg;
    port_line.line     <= in_line;
    port_line.banks    <= arriving_low | {arriving_low[2:0], arriving_low[3]};
    port_line.low_bank <= arriving_low;
    port_line.data     <= in_data;
  end

  // SKID ENTRIES
  mxu_icg u_skid0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid0_load),
    .scan_en   (scan_en),
    .gated_clk (skid0_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_line <= skid0_from_port ? port_line : skid1_line;
  end

  mxu_icg u_skid1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid1_load),
    .scan_en   (scan_en),
    .gated_clk (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1_line <= port_line;
  end

endmodule
