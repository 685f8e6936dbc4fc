// Netlist with a cell of no library read
module top (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  MYSTERYx1_ASAP7_75t_R u_odd (.A(n1), .Y(y));
endmodule
