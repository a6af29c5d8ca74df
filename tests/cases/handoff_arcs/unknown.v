// A netlist that the view-arc check must fail: a cell in no Liberty file.
module unknown (a, y);
  input a;
  output y;
  NO_SUCH_CELL_ASAP7_75t_R u_cell (.A(a), .Y(y));
endmodule
