// A netlist that the view-arc check must pass: FAx1 lies between registers
// alone, on no path from an input or to an output.
module internal (clk, a, b, c, s);
  input clk, a, b, c;
  output s;
  wire qa, qb, qc, sn, con;
  DFFHQNx1_ASAP7_75t_R u_ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R u_rb (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_R u_rc (.CLK(clk), .D(c), .QN(qc));
  FAx1_ASAP7_75t_R u_adder (.A(qa), .B(qb), .CI(qc), .SN(sn), .CON(con));
  DFFHQNx1_ASAP7_75t_R u_rs (.CLK(clk), .D(sn), .QN(s));
endmodule
