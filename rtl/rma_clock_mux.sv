// ---------------------------------------------------------------------------
// rma_clock_mux.sv : static clock select
// ---------------------------------------------------------------------------

module rma_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);
endmodule
