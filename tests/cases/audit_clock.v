// A drive-2 buffer in the clock tree
module audit_clock (clk, d, y);
  input clk;
  input d;
  output y;
  wire clk_root;
  wire clk_leaf;
  BUFx8_ASAP7_75t_L u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L u_clock_leaf (.A(clk_root), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk_leaf), .D(d), .QN(y));
endmodule
