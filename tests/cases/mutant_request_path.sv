// ---------------------------------------------------------------------------
// mutant_request_path.sv : issue, crossing and crossbar for one port
// ---------------------------------------------------------------------------

// Partition 1's issue logic and crossing drive the crossbar as in the top.
// The ingress, source table and egress of the partition, the other three
// partitions and the banks are left out, and their outputs are free inputs
// here. clk_port is the divided clock of rma_clock_gen, drawn as a clock gate
// on clk_core that opens in the cycle before each divided edge. scan_mode is
// taken once, in the first cycle, as the pin is static.
//
// Data bits that no control logic reads are held at zero, and bit 100 of the
// flits (bit 0 of response data) stays free in their place. The issue logic
// reads the opcode, fetch, fence, source, tag, entry and bank fields of a
// header, and the crossing and crossbar read none of the data, so every held
// bit passes the same registers and multiplexers as the free one.

module rma_request_path (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_port_n,
  input  logic              scan_mode,

  // Rest of the partition
  input  logic              arrival_valid,
  input  logic              arrival_header,
  input  logic [255:0]      arrival_flit,
  input  logic [3:0]        arrival_slot,
  input  logic [3:0]        arrival_put_slot,
  input  logic [6:0]        arrival_entry,
  input  logic              discard_valid,
  input  logic [3:0]        discard_slot,
  input  logic              buffer_empty,
  input  logic [15:0][15:0] slot_source,
  input  logic [255:0]      read_data,
  input  logic [6:0]        count,
  input  logic              issue_response_valid,
  input  logic [2:0]        issue_response_kind,
  input  logic [6:0]        issue_response_entry,
  input  logic [1:0]        egress_released,
  output logic              pass_through,
  output logic [15:0]       read_select,
  output logic [15:0]       release_slots,
  output logic [6:0]        discard_entry,
  output logic [6:0]        count_entry,
  output logic              network_rst_n,
  output logic              response_valid,
  output logic [2:0]        response_kind,
  output logic [6:0]        response_entry,
  output logic [15:0]       response_tag,
  output logic [127:0]      response_data,
  output logic [31:0]       requests_sent,
  output logic [6:0]        in_flight,

  // Other partitions
  input  logic [3:0]        other_valid,
  input  logic [3:0][1:0]   other_bank,
  input  logic [3:0]        other_last,
  input  logic [3:0][255:0] other_data,
  output logic [3:0]        xreq_credit,
  output logic [3:0]        xrsp_valid,
  output logic [3:0][2:0]   xrsp_kind,
  output logic [3:0][6:0]   xrsp_entry,
  output logic [3:0][15:0]  xrsp_tag,
  output logic [3:0][127:0] xrsp_data,

  // Banks
  output logic [3:0]        bank_req_valid,
  input  logic [3:0]        bank_req_ready,
  output logic [3:0][1:0]   bank_req_port,
  output logic [3:0][255:0] bank_req_header,
  output logic [3:0][255:0] bank_req_data,
  input  logic [3:0]        bank_rsp_valid,
  output logic [3:0]        bank_rsp_ready,
  input  logic [3:0][1:0]   bank_rsp_port,
  input  logic [3:0][2:0]   bank_rsp_kind,
  input  logic [3:0][6:0]   bank_rsp_entry,
  input  logic [3:0][15:0]  bank_rsp_tag,
  input  logic [3:0][127:0] bank_rsp_data
);

  // ---------------------------------------------------------------------------
  // Reset and divided clock
  // ---------------------------------------------------------------------------

  logic rst_sync_n;
  logic mode_taken;
  logic mode;
  logic running;
  logic port_divider;
  logic port_phase_reg;
  logic port_phase;
  logic port_edge_next;
  logic clk_port;

  rma_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    if (!mode_taken) begin
      mode <= scan_mode;
    end
    mode_taken <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      running <= 1'b0;
      port_divider <= 1'b0;
      port_phase_reg <= 1'b0;
    end else begin
      running <= 1'b1;
      port_divider <= running ? ~port_divider : port_divider;
      port_phase_reg <= ~(running ? ~port_divider : port_divider);
    end
  end

  assign port_phase = port_phase_reg | mode;
  assign port_edge_next = (running & ~port_divider) | mode;

  ICGx1_ASAP7_75t_R u_port_clock (
    .CLK  (clk_core),
    .ENA  (port_edge_next),
    .SE   (1'b0),
    .GCLK (clk_port)
  );

  // ---------------------------------------------------------------------------
  // Data held at zero
  // ---------------------------------------------------------------------------

  localparam logic [255:0] FLIT_READ = (256'h3F << 0) | (256'hFFFF_FFFF << 8)
                                     | (256'h3 << 45) | (256'h7F << 240) | (256'h1 << 100);
  localparam logic [255:0] FLIT_FREE = 256'h1 << 100;

  logic [255:0]      flit_in;
  logic [255:0]      read_in;
  logic [3:0][255:0] other_in;
  logic [3:0][15:0]  rsp_tag_in;
  logic [3:0][6:0]   rsp_entry_in;
  logic [3:0][127:0] rsp_data_in;

  always_comb begin
    flit_in = arrival_flit & FLIT_READ;
    read_in = read_data & FLIT_READ;
    for (int k = 0; k < 4; k++) begin
      other_in[k] = other_data[k] & FLIT_FREE;
      rsp_tag_in[k] = bank_rsp_tag[k] & 16'h1;
      rsp_entry_in[k] = bank_rsp_entry[k] & 7'h1;
      rsp_data_in[k] = bank_rsp_data[k] & 128'h1;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition 1
  // ---------------------------------------------------------------------------

  logic [2:0]   credit_return;
  logic         beat_valid;
  logic [1:0]   beat_bank;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         port_valid;
  logic [1:0]   port_bank;
  logic         port_last;
  logic [255:0] port_data;

  rma_issue u_issue (
    .clk_port         (clk_port),
    .rst_n            (network_rst_n),
    .arrival_valid    (arrival_valid),
    .arrival_header   (arrival_header),
    .arrival_flit     (flit_in),
    .arrival_slot     (arrival_slot),
    .arrival_put_slot (arrival_put_slot),
    .arrival_entry    (arrival_entry),
    .discard_valid    (discard_valid),
    .discard_slot     (discard_slot),
    .buffer_empty     (buffer_empty),
    .slot_source      (slot_source),
    .pass_through     (pass_through),
    .read_select      (read_select),
    .read_data        (read_in),
    .release_slots    (release_slots),
    .discard_entry    (discard_entry),
    .count_entry      (count_entry),
    .count            (count),
    .response_valid   (issue_response_valid),
    .response_kind    (issue_response_kind),
    .response_entry   (issue_response_entry),
    .egress_released  (egress_released),
    .credit_return    (credit_return),
    .beat_valid       (beat_valid),
    .beat_bank        (beat_bank),
    .beat_last        (beat_last),
    .beat_data        (beat_data)
  );

  rma_port_crossing u_crossing (
    .clk_core       (clk_core),
    .clk_port       (clk_port),
    .rst_core_n     (rst_sync_n),
    .rst_port_n     (rst_port_n),
    .port_phase     (port_phase),
    .scan_en        (1'b0),
    .xreq_valid     (port_valid),
    .xreq_bank      (port_bank),
    .xreq_last      (port_last),
    .xreq_data      (port_data),
    .xreq_credit    (xreq_credit[1]),
    .xrsp_valid     (xrsp_valid[1]),
    .xrsp_kind      (xrsp_kind[1]),
    .xrsp_entry     (xrsp_entry[1]),
    .xrsp_tag       (xrsp_tag[1]),
    .xrsp_data      (xrsp_data[1]),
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
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [3:0]        xreq_valid;
  logic [3:0][1:0]   xreq_bank;
  logic [3:0]        xreq_last;
  logic [3:0][255:0] xreq_data;

  always_comb begin
    xreq_valid = other_valid;
    xreq_bank = other_bank;
    xreq_last = other_last;
    xreq_data = other_in;
    xreq_valid[1] = port_valid;
    xreq_bank[1] = port_bank;
    xreq_last[1] = port_last;
    xreq_data[1] = port_data;
  end

  rma_crossbar u_crossbar (
    .clk_core        (clk_core),
    .rst_n           (rst_sync_n),
    .scan_en         (1'b0),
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
    .bank_rsp_entry  (rsp_entry_in),
    .bank_rsp_tag    (rsp_tag_in),
    .bank_rsp_data   (rsp_data_in)
  );

endmodule
