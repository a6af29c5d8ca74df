// A netlist that the view-arc check must fail: FAx1 inside a block, on a
// path from the outer module's inputs through a concatenation.
module inner (a, ci, s);
  input [1:0] a;
  input ci;
  output s;
  wire con;
  FAx1_ASAP7_75t_R u_adder (.A(a[1]), .B(a[0]), .CI(ci), .SN(s), .CON(con));
endmodule

module outer (clk, x, y, z, q);
  input clk, x, y, z;
  output q;
  wire s, r;
  DFFHQNx1_ASAP7_75t_R u_carry (.CLK(clk), .D(z), .QN(r));
  inner u_inner (.a({ x, y }), .ci(r), .s(s));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(s), .QN(q));
endmodule
