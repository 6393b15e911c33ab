module mxu_lane (clk, rst_n, ld_valid, ld_ready);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input ld_valid;
  wire ld_valid;
  output ld_ready;
  wire ld_ready;
  wire \u_ldport.port_valid ;
  wire _000_;
  DFFHQNx1_ASAP7_75t_L \u_ldport.port_valid$_SDFF_PN0_  (
    .CLK(clk),
    .D(_000_),
    .QN(\u_ldport.port_valid )
  );
  AND2x2_ASAP7_75t_R _001_ (
    .A(rst_n),
    .B(ld_valid),
    .Y(_000_)
  );
  TIEHIx1_ASAP7_75t_R _002_ (
    .H(ld_ready)
  );
endmodule
