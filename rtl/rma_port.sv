// ---------------------------------------------------------------------------
// rma_port.sv : network port partition
// ---------------------------------------------------------------------------

module rma_port #(
  parameter int SOURCE_TABLE_DEPTH = 64
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         rst_ring_n,
  input  logic         port_phase,

  // Network link
  input  logic         net_in_valid,
  input  logic [255:0] net_in_data,
  output logic         net_in_credit,
  output logic         net_out_valid,
  output logic [255:0] net_out_data,
  input  logic         net_out_credit,
  output logic         net_link_up,
  input  logic         net_peer_up,

  // Crossbar request
  output logic         xreq_valid,
  output logic [1:0]   xreq_bank,
  output logic         xreq_last,
  output logic [255:0] xreq_data,
  input  logic         xreq_credit,

  // Crossbar response
  input  logic         xrsp_valid,
  input  logic [2:0]   xrsp_kind,
  input  logic [6:0]   xrsp_entry,
  input  logic [15:0]  xrsp_tag,
  input  logic [127:0] xrsp_data,

  // Register ring
  input  logic [2:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule
