// ---------------------------------------------------------------------------
// rma_sram_data.sv : 256x128 data SRAM wrapper
// ---------------------------------------------------------------------------

module rma_sram_data (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule
