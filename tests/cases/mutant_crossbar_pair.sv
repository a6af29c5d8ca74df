// ---------------------------------------------------------------------------
// mutant_crossbar_pair.sv : two crossbars whose data beats' banks differ
// ---------------------------------------------------------------------------

// Both copies are the RTL's crossbar. Each partition sends free beats, but
// only while fewer than four of its beats are out at the crossbar, and the
// beat after a header is the last of its packet, both of which
// mutant_crossing_pair.sv shows of the crossing. In the second copy
// partition 1, which holds the mutant at the top, may send another bank on a
// beat that is not valid or that follows a sent header, as that harness
// allows. trigger rises where the copies' outputs differ, or
// where a partition gets a credit with no beat out.
//
// port_phase comes from a copy of rma_clock_gen's divider, and scan_mode is
// taken once, in the first cycle. Request data and response data, tag and
// entry are opaque to the crossbar, so one bit of each stays free and the
// others are held at zero.

module mutant_crossbar_pair (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_mode,
  input  logic [3:0]      next_valid,
  input  logic [3:0]      next_last,
  input  logic [7:0]      next_bank,
  input  logic [7:0]      other_bank,
  input  logic [3:0]      next_data,
  input  logic [3:0]      bank_req_ready,
  input  logic [3:0]      bank_rsp_valid,
  input  logic [7:0]      bank_rsp_port,
  input  logic [11:0]     bank_rsp_kind,
  input  logic [3:0]      bank_rsp_entry,
  input  logic [3:0]      bank_rsp_tag,
  input  logic [3:0]      bank_rsp_data,
  output logic            trigger
);

  // Reset and divided clock
  logic rst_sync_n;
  logic stage;
  logic mode_taken;
  logic mode;
  logic running;
  logic port_divider;
  logic port_phase_reg;
  logic port_phase;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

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

  // Partitions
  logic [3:0]        xreq_valid;
  logic [3:0]        xreq_last;
  logic [3:0][1:0]   xreq_bank [2];
  logic [3:0][255:0] xreq_data;
  logic [3:0]        xreq_credit [2];
  logic [3:0][2:0]   out_beats;
  logic [3:0]        sent_header;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      xreq_valid[p] = next_valid[p] & (out_beats[p] < 3'd4);
      xreq_last[p] = next_last[p] | sent_header[p];
      xreq_bank[0][p] = next_bank[2*p +: 2];
      xreq_bank[1][p] = (p == 1 && (!xreq_valid[p] || sent_header[p])) ? other_bank[2*p +: 2]
                                                                      : next_bank[2*p +: 2];
      xreq_data[p] = {155'd0, next_data[p], 100'd0};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_sync_n) begin
        out_beats[p] <= '0;
        sent_header[p] <= 1'b0;
      end else begin
        out_beats[p] <= out_beats[p] + 3'(xreq_valid[p]) - 3'(xreq_credit[0][p]);
        if (xreq_valid[p]) begin
          sent_header[p] <= ~xreq_last[p];
        end
      end
    end
  end

  // Crossbars
  logic [3:0]        xrsp_valid [2];
  logic [3:0][2:0]   xrsp_kind [2];
  logic [3:0][6:0]   xrsp_entry [2];
  logic [3:0][15:0]  xrsp_tag [2];
  logic [3:0][127:0] xrsp_data [2];
  logic [3:0]        bank_req_valid [2];
  logic [3:0][1:0]   bank_req_port [2];
  logic [3:0][255:0] bank_req_header [2];
  logic [3:0][255:0] bank_req_data [2];
  logic [3:0]        bank_rsp_ready [2];
  logic [3:0][6:0]   rsp_entry;
  logic [3:0][15:0]  rsp_tag;
  logic [3:0][127:0] rsp_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rsp_entry[b] = {6'd0, bank_rsp_entry[b]};
      rsp_tag[b] = {15'd0, bank_rsp_tag[b]};
      rsp_data[b] = {127'd0, bank_rsp_data[b]};
    end
  end

  rma_crossbar_gold u_first (
    .clk_core (clk_core), .rst_n (rst_sync_n), .scan_en (1'b0), .port_phase (port_phase),
    .xreq_valid (xreq_valid), .xreq_bank (xreq_bank[0]), .xreq_last (xreq_last),
    .xreq_data (xreq_data), .xreq_credit (xreq_credit[0]), .xrsp_valid (xrsp_valid[0]),
    .xrsp_kind (xrsp_kind[0]), .xrsp_entry (xrsp_entry[0]), .xrsp_tag (xrsp_tag[0]),
    .xrsp_data (xrsp_data[0]), .bank_req_valid (bank_req_valid[0]),
    .bank_req_ready (bank_req_ready), .bank_req_port (bank_req_port[0]),
    .bank_req_header (bank_req_header[0]), .bank_req_data (bank_req_data[0]),
    .bank_rsp_valid (bank_rsp_valid), .bank_rsp_ready (bank_rsp_ready[0]),
    .bank_rsp_port (bank_rsp_port), .bank_rsp_kind (bank_rsp_kind),
    .bank_rsp_entry (rsp_entry), .bank_rsp_tag (rsp_tag), .bank_rsp_data (rsp_data)
  );

  rma_crossbar_gold u_second (
    .clk_core (clk_core), .rst_n (rst_sync_n), .scan_en (1'b0), .port_phase (port_phase),
    .xreq_valid (xreq_valid), .xreq_bank (xreq_bank[1]), .xreq_last (xreq_last),
    .xreq_data (xreq_data), .xreq_credit (xreq_credit[1]), .xrsp_valid (xrsp_valid[1]),
    .xrsp_kind (xrsp_kind[1]), .xrsp_entry (xrsp_entry[1]), .xrsp_tag (xrsp_tag[1]),
    .xrsp_data (xrsp_data[1]), .bank_req_valid (bank_req_valid[1]),
    .bank_req_ready (bank_req_ready), .bank_req_port (bank_req_port[1]),
    .bank_req_header (bank_req_header[1]), .bank_req_data (bank_req_data[1]),
    .bank_rsp_valid (bank_rsp_valid), .bank_rsp_ready (bank_rsp_ready[1]),
    .bank_rsp_port (bank_rsp_port), .bank_rsp_kind (bank_rsp_kind),
    .bank_rsp_entry (rsp_entry), .bank_rsp_tag (rsp_tag), .bank_rsp_data (rsp_data)
  );

  logic credit_without_beat;

  always_comb begin
    credit_without_beat = 1'b0;
    for (int p = 0; p < 4; p++) begin
      credit_without_beat = credit_without_beat | (xreq_credit[0][p] & (out_beats[p] == 3'd0));
    end
  end

  assign trigger = xreq_credit[0] != xreq_credit[1]
                 || xrsp_valid[0] != xrsp_valid[1]
                 || xrsp_kind[0] != xrsp_kind[1]
                 || xrsp_entry[0] != xrsp_entry[1]
                 || xrsp_tag[0] != xrsp_tag[1]
                 || xrsp_data[0] != xrsp_data[1]
                 || bank_req_valid[0] != bank_req_valid[1]
                 || bank_req_port[0] != bank_req_port[1]
                 || bank_req_header[0] != bank_req_header[1]
                 || bank_req_data[0] != bank_req_data[1]
                 || bank_rsp_ready[0] != bank_rsp_ready[1]
                 || credit_without_beat;

endmodule
