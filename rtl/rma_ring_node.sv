// ---------------------------------------------------------------------------
// rma_ring_node.sv : register ring node
// ---------------------------------------------------------------------------

module rma_ring_node #(
  parameter int STATUS_WORDS = 2
) (
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,
  input  logic [2:0]                node_id,
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,

  // Status registers in the functional domain
  input  logic                      clk_func,
  input  logic                      rst_func_n,
  input  logic [STATUS_WORDS*32-1:0] status
);
endmodule
