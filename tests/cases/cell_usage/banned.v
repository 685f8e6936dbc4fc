// Netlist with a banned fractional-drive cell
module top (a, b, y);
  input a, b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(y));
endmodule
