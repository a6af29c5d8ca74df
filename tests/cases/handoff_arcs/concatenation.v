// A netlist that the view-arc check must refuse to judge: a concatenation
// on a cell with a combinational arc.
module concatenation (a, y);
  input [1:0] a;
  output y;
  AND2x2_ASAP7_75t_R u_and (.A({ a[1] }), .B(a[0]), .Y(y));
endmodule
