// Clock gate for one register group, held open while its domain is in reset.
module mxu_icg (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Reset opens the gate because every register behind it resets synchronously.
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
