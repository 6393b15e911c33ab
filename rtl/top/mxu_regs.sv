// Identification, control, status and performance counters behind the ring.
module mxu_regs (
  input  logic        clk,
  input  logic        clk_rst_n,

  // ACCESS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,          // CONTROL uses bits 2:0
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,

  // EVENTS
  input  logic        ev_step,
  input  logic        ev_ld_line,
  input  logic        ev_st_beat,
  input  logic        ev_cmpl,
  input  logic        ev_illegal,
  input  logic        ev_tag_mismatch,
  input  logic        ev_stray_tag,
  input  logic [3:0]  stat_queue,
  input  logic [6:0]  stat_free_tags
);

  localparam logic [31:0] ID_VALUE     = 32'h4D58_0110;
  localparam logic [3:0]  ADDR_ID      = 4'd0;
  localparam logic [3:0]  ADDR_CONTROL = 4'd1;
  localparam logic [3:0]  ADDR_STATUS  = 4'd2;
  localparam logic [3:0]  ADDR_CYCLES  = 4'd3;    // first of five counters
  localparam int          NUM_COUNTERS = 5;

  logic                    control_write;
  logic                    clear;
  logic                    clear_status;
  logic                    count_en;
  logic [2:0]              flags;         // stray_tag, tag_mismatch, illegal_op
  logic [NUM_COUNTERS-1:0] counted;
  logic [31:0]             counter [NUM_COUNTERS];

  // CONTROL
  assign control_write = reg_req & reg_write & (reg_addr == ADDR_CONTROL);
  assign clear         = control_write & reg_wdata[1];
  assign clear_status  = control_write & reg_wdata[2];

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      count_en <= 1'b0;
    end else if (control_write) begin
      count_en <= reg_wdata[0];
    end
  end

  // STATUS
  // An error in the cycle of clear_status stays set, so that none is lost.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      flags <= 3'b000;
    end else begin
      flags <= (clear_status ? 3'b000 : flags) | {ev_stray_tag, ev_tag_mismatch, ev_illegal};
    end
  end

  // COUNTERS
  assign counted = {ev_cmpl, ev_st_beat, ev_ld_line, ev_step, 1'b1} & {NUM_COUNTERS{count_en}};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!clk_rst_n || clear) begin
        counter[i] <= 32'd0;
      end else if (counted[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDR_ID:      reg_rdata = ID_VALUE;
      ADDR_CONTROL: reg_rdata = {31'd0, count_en};
      ADDR_STATUS:  reg_rdata = {13'd0, flags, 5'd0, stat_free_tags, stat_queue};
      4'd3, 4'd4, 4'd5, 4'd6, 4'd7: reg_rdata = counter[3'(reg_addr - ADDR_CYCLES)];
      default:      reg_rdata = 32'd0;
    endcase
  end

endmodule
