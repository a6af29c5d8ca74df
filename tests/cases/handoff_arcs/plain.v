// A netlist that the view-arc check must pass: no arc from output to output.
module plain (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
