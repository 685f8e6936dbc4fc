// Small hierarchical netlist with escaped names, a macro and two partitions
module slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire \n[0] ;
  DFFHQNx1_ASAP7_75t_R \u_reg[0] (.CLK(clk), .D(d), .QN(\n[0] ));
  INVx1_ASAP7_75t_R u_inv (.A(\n[0] ), .Y(q));
  SDFHx1_ASAP7_75t_R \u_scan.reg  (.CLK(clk), .D(d), .SI(1'b0), .SE(1'b0), .QN());
endmodule

module top (clk, a, b, y, z);
  input clk;
  input a, b;
  output y;
  output [1:0] z;
  wire n1, n2;
  supply0 vss;
  assign z = {1'b0, n2};
  (* keep *)
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_SL hold12 (.A(n1), .Y(n2)), u_buf (.A(n2), .Y());
  INVx1_ASAP7_75t_L u_inv (.A(n2), .Y(y));
  slice u_slice0 (.clk(clk), .d(n1), .q());
  slice u_slice1 (.clk(clk), .d(n2), .q());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  ram_test u_ram (.clk(clk), .addr_in({3'd0, a}), .rd_out());
  lane u_lane0 (.clk(clk));
  lane u_lane1 (.clk(clk));
endmodule
