// ---------------------------------------------------------------------------
// rma_bank.sv : cache bank with read-modify-write pipeline
// ---------------------------------------------------------------------------

module rma_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Request from the crossbar
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_port,
  input  logic [255:0] req_header,
  input  logic [255:0] req_data,

  // Response to the crossbar
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [2:0]   rsp_kind,
  output logic [6:0]   rsp_entry,
  output logic [15:0]  rsp_tag,
  output logic [127:0] rsp_data,

  // Host memory requests
  output logic         host_valid,
  input  logic         host_ready,
  output logic         host_write,
  output logic [39:5]  host_addr,
  output logic [31:0]  host_be,
  output logic [255:0] host_data,
  input  logic         host_write_done,
  input  logic         host_read_valid,
  output logic         host_read_ready,
  input  logic [255:0] host_read_data,

  // Completion records
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);
endmodule
