// ---------------------------------------------------------------------------
// four_state_unreset.sv : top stand-in with one unreset valid
// ---------------------------------------------------------------------------

module meaux_rma (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         rst_evt_n,
  input  logic         rst_ring_n,

  // Host memory
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_write,
  output logic [39:6]  host_req_addr,
  output logic [63:0]  host_req_be,
  output logic [511:0] host_req_data,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [511:0] host_rsp_data,
  output logic         host_restart,
  input  logic         host_restart_ack,

  // Network ports
  input  logic         net0_in_valid,
  input  logic [255:0] net0_in_data,
  output logic         net0_in_credit,
  output logic         net0_out_valid,
  output logic [255:0] net0_out_data,
  input  logic         net0_out_credit,
  output logic         net0_link_up,
  input  logic         net0_peer_up,
  input  logic         net1_in_valid,
  input  logic [255:0] net1_in_data,
  output logic         net1_in_credit,
  output logic         net1_out_valid,
  output logic [255:0] net1_out_data,
  input  logic         net1_out_credit,
  output logic         net1_link_up,
  input  logic         net1_peer_up,
  input  logic         net2_in_valid,
  input  logic [255:0] net2_in_data,
  output logic         net2_in_credit,
  output logic         net2_out_valid,
  output logic [255:0] net2_out_data,
  input  logic         net2_out_credit,
  output logic         net2_link_up,
  input  logic         net2_peer_up,
  input  logic         net3_in_valid,
  input  logic [255:0] net3_in_data,
  output logic         net3_in_credit,
  output logic         net3_out_valid,
  output logic [255:0] net3_out_data,
  input  logic         net3_out_credit,
  output logic         net3_link_up,
  input  logic         net3_peer_up,

  // Event queue
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // Divided clock phases
  output logic         clk_port_phase,
  output logic         clk_evt_phase,

  // Register ring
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

  logic [17:0] control;
  logic        evt_valid_held;

  // Every control output but evt_valid comes from a register that the core
  // reset clears. evt_valid only holds its own value, so it never leaves X.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control <= '0;
    end else begin
      control <= {control[16:0], host_req_ready};
    end
  end

  always_ff @(posedge clk_core) begin
    evt_valid_held <= evt_valid_held & evt_ready;
  end

  assign host_req_valid = control[0];
  assign host_rsp_ready = control[1];
  assign host_restart   = control[2];
  assign net0_in_credit = control[3];
  assign net1_in_credit = control[4];
  assign net2_in_credit = control[5];
  assign net3_in_credit = control[6];
  assign net0_out_valid = control[7];
  assign net1_out_valid = control[8];
  assign net2_out_valid = control[9];
  assign net3_out_valid = control[10];
  assign net0_link_up   = control[11];
  assign net1_link_up   = control[12];
  assign net2_link_up   = control[13];
  assign net3_link_up   = control[14];
  assign clk_port_phase = control[15];
  assign clk_evt_phase  = control[16];
  assign ring_out_valid = control[17];
  assign evt_valid      = evt_valid_held;

  // Data outputs
  assign host_req_write = 1'b0;
  assign host_req_addr  = '0;
  assign host_req_be    = '0;
  assign host_req_data  = '0;
  assign net0_out_data  = '0;
  assign net1_out_data  = '0;
  assign net2_out_data  = '0;
  assign net3_out_data  = '0;
  assign evt_data       = '0;
  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
