// ---------------------------------------------------------------------------
// rma_crossbar.sv : 4x4 request and response switches
// ---------------------------------------------------------------------------

module rma_crossbar (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               port_phase,

  // Partitions
  input  logic [3:0]         xreq_valid,
  input  logic [3:0][1:0]    xreq_bank,
  input  logic [3:0]         xreq_last,
  input  logic [3:0][255:0]  xreq_data,
  output logic [3:0]         xreq_credit,
  output logic [3:0]         xrsp_valid,
  output logic [3:0][2:0]    xrsp_kind,
  output logic [3:0][6:0]    xrsp_entry,
  output logic [3:0][15:0]   xrsp_tag,
  output logic [3:0][127:0]  xrsp_data,

  // Banks
  output logic [3:0]         bank_req_valid,
  input  logic [3:0]         bank_req_ready,
  output logic [3:0][1:0]    bank_req_port,
  output logic [3:0][255:0]  bank_req_header,
  output logic [3:0][255:0]  bank_req_data,
  input  logic [3:0]         bank_rsp_valid,
  output logic [3:0]         bank_rsp_ready,
  input  logic [3:0][1:0]    bank_rsp_port,
  input  logic [3:0][2:0]    bank_rsp_kind,
  input  logic [3:0][6:0]    bank_rsp_entry,
  input  logic [3:0][15:0]   bank_rsp_tag,
  input  logic [3:0][127:0]  bank_rsp_data
);
endmodule
