// Behavioural model of the kit's integrated clock gate cell.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
