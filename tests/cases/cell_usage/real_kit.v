// Netlist of installed ASAP7 cells
module top (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_reg (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
