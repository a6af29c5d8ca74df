// A netlist that the view-arc check must fail unless its reset input is
// exempt: FAx1 lies on a path from rst_n alone.
module reset (clk, rst_n, a, b, s);
  input clk, rst_n, a, b;
  output s;
  wire qa, qb, sn, con;
  DFFHQNx1_ASAP7_75t_R u_ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R u_rb (.CLK(clk), .D(b), .QN(qb));
  FAx1_ASAP7_75t_R u_adder (.A(qa), .B(qb), .CI(rst_n), .SN(sn), .CON(con));
  DFFHQNx1_ASAP7_75t_R u_rs (.CLK(clk), .D(sn), .QN(s));
endmodule
