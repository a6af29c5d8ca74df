// ---------------------------------------------------------------------------
// rma_sync.sv : two-stage synchronizer
// ---------------------------------------------------------------------------

module rma_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
