// ---------------------------------------------------------------------------
// rma_clock_gen.sv : clock dividers, bypass and phase signals
// ---------------------------------------------------------------------------

module rma_clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_core_partition,
  output logic clk_port,
  output logic clk_evt,
  output logic port_phase,
  output logic evt_phase
);
endmodule
