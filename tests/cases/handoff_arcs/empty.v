// A netlist that the view-arc check must fail: no instance to judge.
module empty (a, y);
  input a;
  output y;
  assign y = a;
endmodule
