// Simulation model of the kit's 64 by 256 single-port RAM macro, with its pin names.
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] memory [0:63];

  // rd_out changes only on a read, and holds its last value through writes and idle edges.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
