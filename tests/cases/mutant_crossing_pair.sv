// ---------------------------------------------------------------------------
// mutant_crossing_pair.sv : two crossings whose data beats' banks differ
// ---------------------------------------------------------------------------

// Both copies are the RTL's crossing. Their beats come from the RTL's issue
// logic, whose other inputs are free, but the second copy may see another
// bank on the beat that follows a valid put header, as mutant_issue_pair.sv
// allows the mutant. trigger rises where the copies' outputs differ, except
// xreq_bank on a beat that is not valid or that follows a sent header, which
// is that header's data beat. It also rises when more than four beats are
// out at the crossbar or when a header follows a header, both of which
// mutant_crossbar_pair.sv takes as given.
//
// The crossbar returns a credit only for a beat that it holds, and the core
// reset empties it. clk_port is
// the divided clock of rma_clock_gen, drawn as a clock gate on clk_core that
// opens in the cycle before each divided edge, and scan_mode is taken once,
// in the first cycle. Header fields that the issue logic reads stay free,
// and of the data that no control logic reads one bit stays free and the
// others are held at zero, as are all but one bit of response data, tag and
// entry.

module mutant_crossing_pair (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         scan_mode,
  input  logic              arrival_valid,
  input  logic              arrival_header,
  input  logic [255:0]      arrival_flit,
  input  logic [3:0]        arrival_slot,
  input  logic [3:0]        arrival_put_slot,
  input  logic [6:0]        arrival_entry,
  input  logic              discard_valid,
  input  logic [3:0]        discard_slot,
  input  logic              buffer_empty,
  input  logic [255:0]      slot_source,
  input  logic [255:0]      read_data,
  input  logic [6:0]        count,
  input  logic              response_valid_in,
  input  logic [2:0]        response_kind_in,
  input  logic [6:0]        response_entry_in,
  input  logic [1:0]        egress_released,
  input  logic [1:0]        other_bank,
  input  logic         xreq_credit,
  input  logic         xrsp_valid,
  input  logic [2:0]   xrsp_kind,
  input  logic         xrsp_entry,
  input  logic         xrsp_tag,
  input  logic         xrsp_data,
  output logic         trigger
);

  // Reset and divided clock
  logic rst_sync_n;
  logic mode_taken;
  logic mode;
  logic running;
  logic port_divider;
  logic port_phase_reg;
  logic port_phase;
  logic port_edge_next;
  logic clk_port;

  rma_reset_sync_pair u_reset_sync (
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

  // Beats from the issue logic. The issue logic is reset by the crossing's
  // network_rst_n.
  localparam logic [255:0] FLIT_READ = (256'h3F << 0) | (256'hFFFF_FFFF << 8)
                                     | (256'h3 << 45) | (256'h7F << 240) | (256'h1 << 100);

  logic         network_rst_n [2];
  logic [2:0]   credit_return [2];
  logic         beat_valid;
  logic         beat_last;
  logic [1:0]   beat_bank [2];
  logic [255:0] beat_data;
  logic         data_beat;
  logic         credit;
  logic         pass_through;
  logic [15:0]  read_select;
  logic [15:0]  release_slots;
  logic [6:0]   discard_entry;
  logic [6:0]   count_entry;

  rma_issue_gold u_issue (
    .clk_port (clk_port), .rst_n (network_rst_n[0]), .arrival_valid (arrival_valid),
    .arrival_header (arrival_header), .arrival_flit (arrival_flit & FLIT_READ),
    .arrival_slot (arrival_slot), .arrival_put_slot (arrival_put_slot),
    .arrival_entry (arrival_entry), .discard_valid (discard_valid),
    .discard_slot (discard_slot), .buffer_empty (buffer_empty), .slot_source (slot_source),
    .pass_through (pass_through), .read_select (read_select),
    .read_data (read_data & FLIT_READ), .release_slots (release_slots),
    .discard_entry (discard_entry), .count_entry (count_entry), .count (count),
    .response_valid (response_valid_in), .response_kind (response_kind_in),
    .response_entry (response_entry_in), .egress_released (egress_released),
    .credit_return (credit_return[0]), .beat_valid (beat_valid), .beat_bank (beat_bank[0]),
    .beat_last (beat_last), .beat_data (beat_data)
  );

  always_ff @(posedge clk_port) begin
    data_beat <= beat_valid & ~beat_last;
  end

  assign beat_bank[1] = data_beat ? other_bank : beat_bank[0];

  // Crossings
  logic         response_valid [2];
  logic [2:0]   response_kind [2];
  logic [6:0]   response_entry [2];
  logic [15:0]  response_tag [2];
  logic [127:0] response_data [2];
  logic [31:0]  requests_sent [2];
  logic [6:0]   in_flight [2];
  logic         xreq_valid [2];
  logic [1:0]   xreq_bank [2];
  logic         xreq_last [2];
  logic [255:0] xreq_data [2];
  logic         sent_header;

  rma_port_crossing_gold u_first (
    .clk_core (clk_core), .clk_port (clk_port), .rst_core_n (rst_sync_n),
    .rst_port_n (rst_port_n), .port_phase (port_phase), .scan_en (1'b0),
    .xreq_valid (xreq_valid[0]), .xreq_bank (xreq_bank[0]), .xreq_last (xreq_last[0]),
    .xreq_data (xreq_data[0]), .xreq_credit (credit), .xrsp_valid (xrsp_valid),
    .xrsp_kind (xrsp_kind), .xrsp_entry ({6'd0, xrsp_entry}), .xrsp_tag ({15'd0, xrsp_tag}),
    .xrsp_data ({127'd0, xrsp_data}), .network_rst_n (network_rst_n[0]),
    .beat_valid (beat_valid), .beat_bank (beat_bank[0]), .beat_last (beat_last),
    .beat_data (beat_data), .credit_return (credit_return[0]),
    .response_valid (response_valid[0]), .response_kind (response_kind[0]),
    .response_entry (response_entry[0]), .response_tag (response_tag[0]),
    .response_data (response_data[0]), .requests_sent (requests_sent[0]),
    .in_flight (in_flight[0])
  );

  rma_port_crossing_gold u_second (
    .clk_core (clk_core), .clk_port (clk_port), .rst_core_n (rst_sync_n),
    .rst_port_n (rst_port_n), .port_phase (port_phase), .scan_en (1'b0),
    .xreq_valid (xreq_valid[1]), .xreq_bank (xreq_bank[1]), .xreq_last (xreq_last[1]),
    .xreq_data (xreq_data[1]), .xreq_credit (credit), .xrsp_valid (xrsp_valid),
    .xrsp_kind (xrsp_kind), .xrsp_entry ({6'd0, xrsp_entry}), .xrsp_tag ({15'd0, xrsp_tag}),
    .xrsp_data ({127'd0, xrsp_data}), .network_rst_n (network_rst_n[1]),
    .beat_valid (beat_valid), .beat_bank (beat_bank[1]), .beat_last (beat_last),
    .beat_data (beat_data), .credit_return (credit_return[1]),
    .response_valid (response_valid[1]), .response_kind (response_kind[1]),
    .response_entry (response_entry[1]), .response_tag (response_tag[1]),
    .response_data (response_data[1]), .requests_sent (requests_sent[1]),
    .in_flight (in_flight[1])
  );

  // Beats out at the crossbar
  logic [3:0] out_beats;

  assign credit = xreq_credit & (out_beats != 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      out_beats <= '0;
    end else begin
      out_beats <= out_beats + 4'(xreq_valid[0]) - 4'(credit);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      sent_header <= 1'b0;
    end else if (xreq_valid[0]) begin
      sent_header <= ~xreq_last[0];
    end
  end

  assign trigger = network_rst_n[0] != network_rst_n[1]
                 || credit_return[0] != credit_return[1]
                 || response_valid[0] != response_valid[1]
                 || response_kind[0] != response_kind[1]
                 || response_entry[0] != response_entry[1]
                 || response_tag[0] != response_tag[1]
                 || response_data[0] != response_data[1]
                 || requests_sent[0] != requests_sent[1]
                 || in_flight[0] != in_flight[1]
                 || xreq_valid[0] != xreq_valid[1]
                 || xreq_last[0] != xreq_last[1]
                 || xreq_data[0] != xreq_data[1]
                 || (xreq_valid[0] && !sent_header && xreq_bank[0] != xreq_bank[1])
                 || (xreq_valid[0] && sent_header && !xreq_last[0])
                 || out_beats > 4'd4;

endmodule

// The harness's own reset synchronizer, as rma_reset_sync
module rma_reset_sync_pair (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
