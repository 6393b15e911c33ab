module \mxu_lane_ldport$mxu_lane.u_ldport (clk, rst_n, scan_en, in_valid, in_data, ld_ready, write_valid, write_grant);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input scan_en;
  wire scan_en;
  input in_valid;
  wire in_valid;
  input [1:0] in_data;
  wire [1:0] in_data;
  output ld_ready;
  wire ld_ready;
  output write_valid;
  wire write_valid;
  input write_grant;
  wire write_grant;
  wire port_clk;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  DFFHQNx1_ASAP7_75t_L \port_valid$_SDFF_PN0_  (
    .CLK(clk),
    .D(_000_),
    .QN(_001_)
  );
  AND2x2_ASAP7_75t_R _004_ (
    .A(rst_n),
    .B(in_valid),
    .Y(_000_)
  );
  INVx1_ASAP7_75t_R _005_ (
    .A(_001_),
    .Y(write_valid)
  );
  DFFHQNx1_ASAP7_75t_L \port_line[0]$_DFF_P_  (
    .CLK(port_clk),
    .D(in_data[0]),
    .QN(_002_)
  );
  DFFHQNx1_ASAP7_75t_L \port_line[1]$_DFF_P_  (
    .CLK(port_clk),
    .D(in_data[1]),
    .QN(_003_)
  );
  TIEHIx1_ASAP7_75t_R _006_ (
    .H(ld_ready)
  );
  \mxu_icg$mxu_lane.u_ldport.u_port_gate  u_port_gate (
    .clk(clk),
    .enable(in_valid),
    .gated_clk(port_clk),
    .rst_n(rst_n),
    .scan_en(scan_en)
  );
endmodule

module mxu_lane (clk, rst_n, scan_en, ld_valid, ld_data, ld_ready);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input scan_en;
  wire scan_en;
  input ld_valid;
  wire ld_valid;
  input [1:0] ld_data;
  wire [1:0] ld_data;
  output ld_ready;
  wire ld_ready;
  wire load_valid;
  \mxu_lane_ldport$mxu_lane.u_ldport  u_ldport (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ld_valid),
    .in_data(ld_data),
    .ld_ready(ld_ready),
    .write_valid(load_valid),
    .write_grant(load_valid)
  );
endmodule
