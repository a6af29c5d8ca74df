// ---------------------------------------------------------------------------
// rma_event_port.sv : completion merge and event queue
// ---------------------------------------------------------------------------

module rma_event_port (
  input  logic               clk_core,
  input  logic               clk_evt,
  input  logic               rst_core_n,
  input  logic               rst_evt_n,
  input  logic               evt_phase,

  // Banks
  input  logic [3:0]         rec_valid,
  output logic [3:0]         rec_ready,
  input  logic [3:0][127:0]  rec_data,

  // Event queue pins
  output logic               evt_valid,
  input  logic               evt_ready,
  output logic [127:0]       evt_data,

  // Status
  output logic [31:0]        completions
);
endmodule
