// A netlist that the view-arc check must fail: FAx1 times SN from CON.
module adder (a, b, ci, s, co);
  input a, b, ci;
  output s, co;
  wire n;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n));
  FAx1_ASAP7_75t_R u_adder (.A(n), .B(b), .CI(ci), .SN(s), .CON(co));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
