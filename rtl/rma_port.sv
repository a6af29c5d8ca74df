// ---------------------------------------------------------------------------
// rma_port.sv : network port partition
// ---------------------------------------------------------------------------

module rma_port #(
  parameter int SOURCE_TABLE_DEPTH = 32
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

  import rma_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic network_rst_n;

  rma_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic              link_seen;
  logic              link_next;
  logic              arrival_valid;
  logic              arrival_header;
  logic [255:0]      arrival_flit;
  logic [3:0]        arrival_slot;
  logic [3:0]        arrival_put_slot;
  logic [6:0]        arrival_entry;
  logic              pass_through;
  logic [6:0]        entries_used;
  logic              discard_valid;
  logic [3:0]        discard_slot;
  logic              buffer_empty;
  logic [15:0][15:0] slot_source;
  logic [15:0]       release_slots;
  logic [15:0]       read_select;
  logic [255:0]      read_data;

  rma_ingress #(
    .SOURCE_TABLE_DEPTH (SOURCE_TABLE_DEPTH)
  ) u_ingress (
    .clk_port         (clk_port),
    .rst_core_n       (core_reset_n),
    .rst_n            (network_rst_n),
    .scan_en          (scan_en),
    .net_in_valid     (net_in_valid),
    .net_in_data      (net_in_data),
    .net_in_credit    (net_in_credit),
    .net_link_up      (net_link_up),
    .net_peer_up      (net_peer_up),
    .link_seen        (link_seen),
    .link_next        (link_next),
    .arrival_valid    (arrival_valid),
    .arrival_header   (arrival_header),
    .arrival_flit     (arrival_flit),
    .arrival_slot     (arrival_slot),
    .arrival_put_slot (arrival_put_slot),
    .arrival_entry    (arrival_entry),
    .pass_through     (pass_through),
    .entries_used     (entries_used),
    .discard_valid    (discard_valid),
    .discard_slot     (discard_slot),
    .buffer_empty     (buffer_empty),
    .slot_source      (slot_source),
    .release_slots    (release_slots),
    .read_select      (read_select),
    .read_data        (read_data)
  );

  // ---------------------------------------------------------------------------
  // Source table
  // ---------------------------------------------------------------------------

  logic [6:0]   discard_entry;
  logic [6:0]   count_entry;
  logic [6:0]   count;
  logic         response_valid;
  logic [2:0]   response_kind;
  logic [6:0]   response_entry;
  logic [15:0]  response_tag;
  logic [127:0] response_data;
  logic [15:0]  response_source;
  logic         response_ack;

  // Acknowledging beats end an operation of the source
  assign response_ack = response_valid & (response_kind == RSP_ACK
                                          || response_kind == RSP_FETCH
                                          || response_kind == RSP_GET_HIGH);

  rma_source_table #(
    .SOURCE_TABLE_DEPTH (SOURCE_TABLE_DEPTH)
  ) u_source_table (
    .clk_port      (clk_port),
    .rst_n         (network_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (arrival_valid & arrival_header),
    .lookup_source (arrival_flit[HDR_SOURCE_LSB +: 16]),
    .lookup_entry  (arrival_entry),
    .discard_valid (discard_valid),
    .discard_entry (discard_entry),
    .ack_valid     (response_ack),
    .ack_entry     (response_entry),
    .source_entry  (response_entry),
    .source        (response_source),
    .count_entry   (count_entry),
    .count         (count),
    .entries_used  (entries_used)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [1:0]   egress_released;
  logic [2:0]   credit_return;
  logic         beat_valid;
  logic [1:0]   beat_bank;
  logic         beat_last;
  logic [255:0] beat_data;

  rma_issue u_issue (
    .clk_port         (clk_port),
    .rst_n            (network_rst_n),
    .arrival_valid    (arrival_valid),
    .arrival_header   (arrival_header),
    .arrival_flit     (arrival_flit),
    .arrival_slot     (arrival_slot),
    .arrival_put_slot (arrival_put_slot),
    .arrival_entry    (arrival_entry),
    .discard_valid    (discard_valid),
    .discard_slot     (discard_slot),
    .buffer_empty     (buffer_empty),
    .slot_source      (slot_source),
    .pass_through     (pass_through),
    .read_select      (read_select),
    .read_data        (read_data),
    .release_slots    (release_slots),
    .discard_entry    (discard_entry),
    .count_entry      (count_entry),
    .count            (count),
    .response_valid   (response_valid),
    .response_kind    (response_kind),
    .response_entry   (response_entry),
    .egress_released  (egress_released),
    .credit_return    (credit_return),
    .beat_valid       (beat_valid),
    .beat_bank        (beat_bank),
    .beat_last        (beat_last),
    .beat_data        (beat_data)
  );

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  logic [31:0] requests_sent;
  logic [6:0]  in_flight;

  rma_port_crossing u_crossing (
    .clk_core       (clk_core),
    .clk_port       (clk_port),
    .rst_core_n     (core_reset_n),
    .rst_port_n     (rst_port_n),
    .port_phase     (port_phase),
    .scan_en        (scan_en),
    .xreq_valid     (xreq_valid),
    .xreq_bank      (xreq_bank),
    .xreq_last      (xreq_last),
    .xreq_data      (xreq_data),
    .xreq_credit    (xreq_credit),
    .xrsp_valid     (xrsp_valid),
    .xrsp_kind      (xrsp_kind),
    .xrsp_entry     (xrsp_entry),
    .xrsp_tag       (xrsp_tag),
    .xrsp_data      (xrsp_data),
    .network_rst_n  (network_rst_n),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .credit_return  (credit_return),
    .response_valid (response_valid),
    .response_kind  (response_kind),
    .response_entry (response_entry),
    .response_tag   (response_tag),
    .response_data  (response_data),
    .requests_sent  (requests_sent),
    .in_flight      (in_flight)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  rma_egress u_egress (
    .clk_port        (clk_port),
    .rst_core_n      (core_reset_n),
    .rst_n           (network_rst_n),
    .scan_en         (scan_en),
    .link_seen       (link_seen),
    .link_next       (link_next),
    .net_out_valid   (net_out_valid),
    .net_out_data    (net_out_data),
    .net_out_credit  (net_out_credit),
    .response_valid  (response_valid),
    .response_kind   (response_kind),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_source (response_source),
    .released        (egress_released)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  // STATUS0 counts requests sent to the banks, STATUS1 the operations in flight.
  rma_ring_node #(
    .STATUS_WORDS (2)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .node_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_func       (clk_core),
    .rst_func_n     (core_reset_n),
    .status         ({25'd0, in_flight, requests_sent})
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
