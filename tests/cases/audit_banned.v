// One AOI cell with three-input branches among approved cells
module audit_banned (clk, a, y);
  input clk;
  input [8:0] a;
  output y;
  wire clk_buffered;
  wire n1;
  wire n2;
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_buffered));
  AOI333xp33_ASAP7_75t_L u_gate (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(a[3]), .B2(a[4]), .B3(a[5]), .C1(a[6]), .C2(a[7]), .C3(a[8]), .Y(n1));
  INVx1_ASAP7_75t_L u_inverter (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk_buffered), .D(n2), .QN(y));
endmodule
