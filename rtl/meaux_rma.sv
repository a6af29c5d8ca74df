// ---------------------------------------------------------------------------
// meaux_rma.sv : remote memory-operation unit, top level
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

  // ---------------------------------------------------------------------------
  // Core reset and clocks
  // ---------------------------------------------------------------------------

  logic rst_core_sync_n;
  logic clk_core_partition;
  logic clk_port;
  logic clk_evt;
  logic port_phase;
  logic evt_phase;
  logic rst_phase_n;

  rma_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  rma_clock_gen u_clock_gen (
    .clk_core           (clk_core),
    .rst_n              (rst_core_n),
    .scan_mode          (scan_mode),
    .clk_core_partition (clk_core_partition),
    .clk_port           (clk_port),
    .clk_evt            (clk_evt),
    .port_phase         (port_phase),
    .evt_phase          (evt_phase),
    .rst_sync_n         (rst_phase_n)
  );

  // ---------------------------------------------------------------------------
  // Phase pins
  // ---------------------------------------------------------------------------

  logic port_phase_pin;
  logic evt_phase_pin;
  logic evt_phase_last;

  // The pin registers load one cycle ahead of the generator's phases. clk_port
  // rises every other cycle, and clk_evt rises with every second clk_port
  // rising edge. They clear at once on a core reset and are left out of the
  // scan chains. They leave reset by the clock generator's synchronizer, as
  // the dividers do, because a second synchronizer of rst_core_n can resolve
  // a cycle apart and put the pins out of step with the divided clocks.
  always_ff @(posedge clk_core or negedge rst_phase_n) begin
    if (!rst_phase_n) begin
      port_phase_pin <= 1'b0;
      evt_phase_pin <= 1'b0;
    end else begin
      port_phase_pin <= scan_mode | ~port_phase;
      evt_phase_pin <= scan_mode | (~port_phase & ~evt_phase_last);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_phase_n) begin
      evt_phase_last <= 1'b0;
    end else begin
      evt_phase_last <= evt_phase;
    end
  end

  // scan_mode is static in each mode, so it may reach the pins directly
  assign clk_port_phase = port_phase_pin | scan_mode;
  assign clk_evt_phase = evt_phase_pin | scan_mode;

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [3:0]         xreq_valid;
  logic [3:0][1:0]    xreq_bank;
  logic [3:0]         xreq_last;
  logic [3:0][255:0]  xreq_data;
  logic [3:0]         xreq_credit;
  logic [3:0]         xrsp_valid;
  logic [3:0][2:0]    xrsp_kind;
  logic [3:0][6:0]    xrsp_entry;
  logic [3:0][15:0]   xrsp_tag;
  logic [3:0][127:0]  xrsp_data;

  logic [3:0]         bank_req_valid;
  logic [3:0]         bank_req_ready;
  logic [3:0][1:0]    bank_req_port;
  logic [3:0][255:0]  bank_req_header;
  logic [3:0][255:0]  bank_req_data;
  logic [3:0]         bank_rsp_valid;
  logic [3:0]         bank_rsp_ready;
  logic [3:0][1:0]    bank_rsp_port;
  logic [3:0][2:0]    bank_rsp_kind;
  logic [3:0][6:0]    bank_rsp_entry;
  logic [3:0][15:0]   bank_rsp_tag;
  logic [3:0][127:0]  bank_rsp_data;

  rma_crossbar u_crossbar (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .port_phase      (port_phase),
    .xreq_valid      (xreq_valid),
    .xreq_bank       (xreq_bank),
    .xreq_last       (xreq_last),
    .xreq_data       (xreq_data),
    .xreq_credit     (xreq_credit),
    .xrsp_valid      (xrsp_valid),
    .xrsp_kind       (xrsp_kind),
    .xrsp_entry      (xrsp_entry),
    .xrsp_tag        (xrsp_tag),
    .xrsp_data       (xrsp_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req_port   (bank_req_port),
    .bank_req_header (bank_req_header),
    .bank_req_data   (bank_req_data),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_ready  (bank_rsp_ready),
    .bank_rsp_port   (bank_rsp_port),
    .bank_rsp_kind   (bank_rsp_kind),
    .bank_rsp_entry  (bank_rsp_entry),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_data   (bank_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0]         host_valid;
  logic [3:0]         host_ready;
  logic [3:0]         host_write;
  logic [3:0][39:5]   host_addr;
  logic [3:0][31:0]   host_be;
  logic [3:0][255:0]  host_data;
  logic [3:0]         host_write_done;
  logic [3:0]         host_read_valid;
  logic [3:0]         host_read_ready;
  logic [255:0]       host_read_data;
  logic [3:0]         record_valid;
  logic [3:0]         record_ready;
  logic [3:0][127:0]  record_data;

  rma_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_core_sync_n),
    .req_valid       (bank_req_valid[0]),
    .req_ready       (bank_req_ready[0]),
    .req_port        (bank_req_port[0]),
    .req_header      (bank_req_header[0]),
    .req_data        (bank_req_data[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_ready       (bank_rsp_ready[0]),
    .rsp_port        (bank_rsp_port[0]),
    .rsp_kind        (bank_rsp_kind[0]),
    .rsp_entry       (bank_rsp_entry[0]),
    .rsp_tag         (bank_rsp_tag[0]),
    .rsp_data        (bank_rsp_data[0]),
    .host_valid      (host_valid[0]),
    .host_ready      (host_ready[0]),
    .host_write      (host_write[0]),
    .host_addr       (host_addr[0]),
    .host_be         (host_be[0]),
    .host_data       (host_data[0]),
    .host_write_done (host_write_done[0]),
    .host_read_valid (host_read_valid[0]),
    .host_read_ready (host_read_ready[0]),
    .host_read_data  (host_read_data),
    .evt_valid       (record_valid[0]),
    .evt_ready       (record_ready[0]),
    .evt_data        (record_data[0])
  );

  rma_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_core_sync_n),
    .req_valid       (bank_req_valid[1]),
    .req_ready       (bank_req_ready[1]),
    .req_port        (bank_req_port[1]),
    .req_header      (bank_req_header[1]),
    .req_data        (bank_req_data[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_ready       (bank_rsp_ready[1]),
    .rsp_port        (bank_rsp_port[1]),
    .rsp_kind        (bank_rsp_kind[1]),
    .rsp_entry       (bank_rsp_entry[1]),
    .rsp_tag         (bank_rsp_tag[1]),
    .rsp_data        (bank_rsp_data[1]),
    .host_valid      (host_valid[1]),
    .host_ready      (host_ready[1]),
    .host_write      (host_write[1]),
    .host_addr       (host_addr[1]),
    .host_be         (host_be[1]),
    .host_data       (host_data[1]),
    .host_write_done (host_write_done[1]),
    .host_read_valid (host_read_valid[1]),
    .host_read_ready (host_read_ready[1]),
    .host_read_data  (host_read_data),
    .evt_valid       (record_valid[1]),
    .evt_ready       (record_ready[1]),
    .evt_data        (record_data[1])
  );

  rma_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_core_sync_n),
    .req_valid       (bank_req_valid[2]),
    .req_ready       (bank_req_ready[2]),
    .req_port        (bank_req_port[2]),
    .req_header      (bank_req_header[2]),
    .req_data        (bank_req_data[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_ready       (bank_rsp_ready[2]),
    .rsp_port        (bank_rsp_port[2]),
    .rsp_kind        (bank_rsp_kind[2]),
    .rsp_entry       (bank_rsp_entry[2]),
    .rsp_tag         (bank_rsp_tag[2]),
    .rsp_data        (bank_rsp_data[2]),
    .host_valid      (host_valid[2]),
    .host_ready      (host_ready[2]),
    .host_write      (host_write[2]),
    .host_addr       (host_addr[2]),
    .host_be         (host_be[2]),
    .host_data       (host_data[2]),
    .host_write_done (host_write_done[2]),
    .host_read_valid (host_read_valid[2]),
    .host_read_ready (host_read_ready[2]),
    .host_read_data  (host_read_data),
    .evt_valid       (record_valid[2]),
    .evt_ready       (record_ready[2]),
    .evt_data        (record_data[2])
  );

  rma_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_core_sync_n),
    .req_valid       (bank_req_valid[3]),
    .req_ready       (bank_req_ready[3]),
    .req_port        (bank_req_port[3]),
    .req_header      (bank_req_header[3]),
    .req_data        (bank_req_data[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_ready       (bank_rsp_ready[3]),
    .rsp_port        (bank_rsp_port[3]),
    .rsp_kind        (bank_rsp_kind[3]),
    .rsp_entry       (bank_rsp_entry[3]),
    .rsp_tag         (bank_rsp_tag[3]),
    .rsp_data        (bank_rsp_data[3]),
    .host_valid      (host_valid[3]),
    .host_ready      (host_ready[3]),
    .host_write      (host_write[3]),
    .host_addr       (host_addr[3]),
    .host_be         (host_be[3]),
    .host_data       (host_data[3]),
    .host_write_done (host_write_done[3]),
    .host_read_valid (host_read_valid[3]),
    .host_read_ready (host_read_ready[3]),
    .host_read_data  (host_read_data),
    .evt_valid       (record_valid[3]),
    .evt_ready       (record_ready[3]),
    .evt_data        (record_data[3])
  );

  // ---------------------------------------------------------------------------
  // Host memory and event ports
  // ---------------------------------------------------------------------------

  logic [31:0] host_requests;
  logic [31:0] completions;

  rma_host_port u_host_port (
    .clk_core         (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .bank_valid       (host_valid),
    .bank_ready       (host_ready),
    .bank_write       (host_write),
    .bank_addr        (host_addr),
    .bank_be          (host_be),
    .bank_data        (host_data),
    .bank_write_done  (host_write_done),
    .bank_read_valid  (host_read_valid),
    .bank_read_ready  (host_read_ready),
    .bank_read_data   (host_read_data),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_be      (host_req_be),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (host_rsp_data),
    .host_restart     (host_restart),
    .host_restart_ack (host_restart_ack),
    .host_requests    (host_requests)
  );

  rma_event_port u_event_port (
    .clk_core    (clk_core),
    .clk_evt     (clk_evt),
    .rst_core_n  (rst_core_sync_n),
    .rst_evt_n   (rst_evt_n),
    .scan_en     (scan_en),
    .evt_phase   (evt_phase),
    .rec_valid   (record_valid),
    .rec_ready   (record_ready),
    .rec_data    (record_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .completions (completions)
  );

  // ---------------------------------------------------------------------------
  // Register ring, node 0
  // ---------------------------------------------------------------------------

  logic [4:0]        ring_valid;
  logic [4:0][31:0]  ring_data;

  rma_ring_node #(
    .STATUS_WORDS (2)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .node_id        (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .clk_func       (clk_core),
    .rst_func_n     (rst_core_sync_n),
    .status         ({host_requests, completions})
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  // Scan chains run from the pins through partitions 0 to 3
  logic [4:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  rma_port u_port0 (
    .clk_core       (clk_core_partition),
    .clk_port       (clk_port),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_port_n     (rst_port_n),
    .rst_ring_n     (rst_ring_n),
    .port_phase     (port_phase),
    .net_in_valid   (net0_in_valid),
    .net_in_data    (net0_in_data),
    .net_in_credit  (net0_in_credit),
    .net_out_valid  (net0_out_valid),
    .net_out_data   (net0_out_data),
    .net_out_credit (net0_out_credit),
    .net_link_up    (net0_link_up),
    .net_peer_up    (net0_peer_up),
    .xreq_valid     (xreq_valid[0]),
    .xreq_bank      (xreq_bank[0]),
    .xreq_last      (xreq_last[0]),
    .xreq_data      (xreq_data[0]),
    .xreq_credit    (xreq_credit[0]),
    .xrsp_valid     (xrsp_valid[0]),
    .xrsp_kind      (xrsp_kind[0]),
    .xrsp_entry     (xrsp_entry[0]),
    .xrsp_tag       (xrsp_tag[0]),
    .xrsp_data      (xrsp_data[0]),
    .ring_id        (3'd1),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  rma_port u_port1 (
    .clk_core       (clk_core_partition),
    .clk_port       (clk_port),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_port_n     (rst_port_n),
    .rst_ring_n     (rst_ring_n),
    .port_phase     (port_phase),
    .net_in_valid   (net1_in_valid),
    .net_in_data    (net1_in_data),
    .net_in_credit  (net1_in_credit),
    .net_out_valid  (net1_out_valid),
    .net_out_data   (net1_out_data),
    .net_out_credit (net1_out_credit),
    .net_link_up    (net1_link_up),
    .net_peer_up    (net1_peer_up),
    .xreq_valid     (xreq_valid[1]),
    .xreq_bank      (xreq_bank[1]),
    .xreq_last      (xreq_last[1]),
    .xreq_data      (xreq_data[1]),
    .xreq_credit    (xreq_credit[1]),
    .xrsp_valid     (xrsp_valid[1]),
    .xrsp_kind      (xrsp_kind[1]),
    .xrsp_entry     (xrsp_entry[1]),
    .xrsp_tag       (xrsp_tag[1]),
    .xrsp_data      (xrsp_data[1]),
    .ring_id        (3'd2),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  rma_port u_port2 (
    .clk_core       (clk_core_partition),
    .clk_port       (clk_port),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_port_n     (rst_port_n),
    .rst_ring_n     (rst_ring_n),
    .port_phase     (port_phase),
    .net_in_valid   (net2_in_valid),
    .net_in_data    (net2_in_data),
    .net_in_credit  (net2_in_credit),
    .net_out_valid  (net2_out_valid),
    .net_out_data   (net2_out_data),
    .net_out_credit (net2_out_credit),
    .net_link_up    (net2_link_up),
    .net_peer_up    (net2_peer_up),
    .xreq_valid     (xreq_valid[2]),
    .xreq_bank      (xreq_bank[2]),
    .xreq_last      (xreq_last[2]),
    .xreq_data      (xreq_data[2]),
    .xreq_credit    (xreq_credit[2]),
    .xrsp_valid     (xrsp_valid[2]),
    .xrsp_kind      (xrsp_kind[2]),
    .xrsp_entry     (xrsp_entry[2]),
    .xrsp_tag       (xrsp_tag[2]),
    .xrsp_data      (xrsp_data[2]),
    .ring_id        (3'd3),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  rma_port u_port3 (
    .clk_core       (clk_core_partition),
    .clk_port       (clk_port),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_port_n     (rst_port_n),
    .rst_ring_n     (rst_ring_n),
    .port_phase     (port_phase),
    .net_in_valid   (net3_in_valid),
    .net_in_data    (net3_in_data),
    .net_in_credit  (net3_in_credit),
    .net_out_valid  (net3_out_valid),
    .net_out_data   (net3_out_data),
    .net_out_credit (net3_out_credit),
    .net_link_up    (net3_link_up),
    .net_peer_up    (net3_peer_up),
    .xreq_valid     (xreq_valid[3]),
    .xreq_bank      (xreq_bank[3]),
    .xreq_last      (xreq_last[3]),
    .xreq_data      (xreq_data[3]),
    .xreq_credit    (xreq_credit[3]),
    .xrsp_valid     (xrsp_valid[3]),
    .xrsp_kind      (xrsp_kind[3]),
    .xrsp_entry     (xrsp_entry[3]),
    .xrsp_tag       (xrsp_tag[3]),
    .xrsp_data      (xrsp_data[3]),
    .ring_id        (3'd4),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

endmodule
