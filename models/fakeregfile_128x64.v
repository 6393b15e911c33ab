// Simulation model of the kit's 128 by 64 two-port register file macro, with its pin names.
module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);
  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  reg [63:0] memory [0:127];

  // write, bit mask active high
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // rdata_out holds its last value on every edge without ren_in.
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end

endmodule
