// One AO cell with a three-input branch, an AOI333 stage behind an inverter
module audit_banned_ao (clk, a, y);
  input clk;
  input [8:0] a;
  output y;
  wire n1;
  AO333x1_ASAP7_75t_L u_gate (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(a[3]), .B2(a[4]), .B3(a[5]), .C1(a[6]), .C2(a[7]), .C3(a[8]), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(n1), .QN(y));
endmodule
