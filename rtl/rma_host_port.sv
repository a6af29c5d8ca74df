// ---------------------------------------------------------------------------
// rma_host_port.sv : bank arbitration onto the host-memory port
// ---------------------------------------------------------------------------

module rma_host_port (
  input  logic               clk_core,
  input  logic               rst_n,

  // Banks
  input  logic [3:0]         bank_valid,
  output logic [3:0]         bank_ready,
  input  logic [3:0]         bank_write,
  input  logic [3:0][39:5]   bank_addr,
  input  logic [3:0][31:0]   bank_be,
  input  logic [3:0][255:0]  bank_data,
  output logic [3:0]         bank_write_done,
  output logic [3:0]         bank_read_valid,
  input  logic [3:0]         bank_read_ready,
  output logic [255:0]       bank_read_data,

  // Host memory pins
  output logic               host_req_valid,
  input  logic               host_req_ready,
  output logic               host_req_write,
  output logic [39:6]        host_req_addr,
  output logic [63:0]        host_req_be,
  output logic [511:0]       host_req_data,
  input  logic               host_rsp_valid,
  output logic               host_rsp_ready,
  input  logic [511:0]       host_rsp_data,
  output logic               host_restart,
  input  logic               host_restart_ack,

  // Status
  output logic [31:0]        host_requests
);
endmodule
