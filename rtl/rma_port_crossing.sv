// ---------------------------------------------------------------------------
// rma_port_crossing.sv : request and response crossings, core side
// ---------------------------------------------------------------------------

module rma_port_crossing (
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         port_phase,
  input  logic         scan_en,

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

  // Network side
  output logic         network_rst_n,
  input  logic         beat_valid,
  input  logic [1:0]   beat_bank,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic [2:0]   credit_return,
  output logic         response_valid,
  output logic [2:0]   response_kind,
  output logic [6:0]   response_entry,
  output logic [15:0]  response_tag,
  output logic [127:0] response_data,

  // Status
  output logic [31:0]  requests_sent,
  output logic [6:0]   in_flight
);

  import rma_pkg::*;

  // ---------------------------------------------------------------------------
  // Phase and port reset
  // ---------------------------------------------------------------------------

  logic [1:0] phase_delay;
  logic       phase;
  logic       launch;
  logic       port_pin_n;

  // port_phase repeats every two cycles in functional mode and stays high in
  // shift mode, so its value two cycles back is the current phase. This keeps
  // the pin behind a register.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase_delay <= '0;
    end else begin
      phase_delay <= {phase_delay[0], port_phase};
    end
  end

  assign phase = phase_delay[1];

  // Core registers read by the clk_port side load only at the end of a launch
  // cycle, the one after a phase cycle. A zero-delay simulation shows a
  // register loaded at a clk_port edge to that edge's flops with its new
  // value, where silicon shows the old one. Launch is high in shift mode.
  assign launch = phase_delay[0];

  rma_sync u_port_reset_sync (
    .clk (clk_core),
    .d   (rst_port_n),
    .q   (port_pin_n)
  );

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  logic [1:0][255:0] queue_data;
  logic [1:0][1:0]   queue_bank;
  logic [1:0]        queue_last;
  logic              write_index;
  logic              read_index;
  logic [1:0]        queue_count;
  logic [2:0]        credits_home;
  logic              credit_in;
  logic              capture;
  logic              head_last;
  logic              credit_ready;
  logic              bypass;
  logic              dequeue;
  logic              enqueue;
  logic              drop;
  logic              send;
  logic              send_last;
  logic              quiet;

  assign capture = phase & beat_valid;
  assign head_last = queue_last[read_index];
  assign credit_ready = credits_home != '0;

  // A put header leaves only with its data beat queued behind it. A header
  // still alone at the next phase lost its data beat to a port reset and is
  // dropped.
  assign bypass = capture & beat_last & (queue_count == '0) & credit_ready;
  assign dequeue = (queue_count != '0) & credit_ready & (head_last | (queue_count == 2'd2));
  assign enqueue = capture & ~bypass;
  assign drop = phase & ~capture & (queue_count == 2'd1) & ~head_last;
  assign send = bypass | dequeue;
  assign send_last = bypass | head_last;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic         write_clk;
    logic [255:0] data;
    logic [1:0]   bank;
    logic         last;

    rma_clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (enqueue & (write_index == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= beat_data;
      bank <= beat_bank;
      last <= beat_last;
    end

    assign queue_data[k] = data;
    assign queue_bank[k] = bank;
    assign queue_last[k] = last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        write_index <= ~write_index;
      end
      if (dequeue || drop) begin
        read_index <= ~read_index;
      end
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue) - 2'(drop);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xreq_valid <= 1'b0;
    end else begin
      xreq_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bypass) begin
      xreq_data <= beat_data;
      xreq_bank <= beat_bank;
    end else begin
      xreq_data <= queue_data[read_index];
      xreq_bank <= queue_bank[read_index];
    end
    xreq_last <= send_last;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [1:0] credit_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_in <= 1'b0;
      credits_home <= 3'd4;
    end else begin
      credit_in <= xreq_credit;
      credits_home <= credits_home - 3'(send) + 3'(credit_in);
    end
  end

  // Credit pulses are taken from the crossbar's register directly, because
  // one more register in the loop would cost the put stream a token. Pulses
  // that arrive while the network side is in reset are dropped, as its reset
  // restores the tokens.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_count <= '0;
      credit_return <= '0;
    end else if (launch) begin
      credit_count <= '0;
      credit_return <= network_rst_n ? 3'(credit_count) + 3'(xreq_credit) : 3'd0;
    end else begin
      credit_count <= credit_count + 2'(xreq_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic         core_response_new;
  logic [2:0]   core_response_kind;
  logic [6:0]   core_response_entry;
  logic [15:0]  core_response_tag;
  logic [127:0] core_response_data;
  logic         response_clk;
  logic         response_ack;

  // Input register, loaded at the end of the phase cycle that carries a beat
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_response_new <= 1'b0;
    end else begin
      core_response_new <= phase & xrsp_valid;
    end
  end

  rma_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (phase & xrsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_response_kind <= xrsp_kind;
    core_response_entry <= xrsp_entry;
    core_response_tag <= xrsp_tag;
    core_response_data <= xrsp_data;
  end

  assign response_ack = core_response_new & (core_response_kind == RSP_ACK
                                             || core_response_kind == RSP_FETCH
                                             || core_response_kind == RSP_GET_HIGH
                                             || core_response_kind == RSP_FLUSH_DONE);

  // Crossing register, loaded at the launch edge after the input register
  logic         cross_valid;
  logic [2:0]   cross_kind;
  logic [6:0]   cross_entry;
  logic [15:0]  cross_tag;
  logic [127:0] cross_data;
  logic         cross_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cross_valid <= 1'b0;
    end else if (launch) begin
      cross_valid <= core_response_new & network_rst_n;
    end
  end

  rma_clock_gate u_cross_gate (
    .clk         (clk_core),
    .enable      (launch & core_response_new),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_kind <= core_response_kind;
    cross_entry <= core_response_entry;
    cross_tag <= core_response_tag;
    cross_data <= core_response_data;
  end

  // Port side
  always_ff @(posedge clk_port) begin
    if (!network_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    response_kind <= cross_kind;
    response_entry <= cross_entry;
    response_tag <= cross_tag;
    response_data <= cross_data;
  end

  // ---------------------------------------------------------------------------
  // Operations in flight and network-side reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_flight <= '0;
      requests_sent <= '0;
    end else begin
      in_flight <= in_flight + 7'(xreq_valid & xreq_last) - 7'(response_ack);
      requests_sent <= requests_sent + 32'(xreq_valid & xreq_last);
    end
  end

  // The network side leaves reset only when nothing of it is left on the
  // core side, so that no late response reaches a reused source entry.
  assign quiet = (in_flight == '0) & (credits_home == 3'd4) & (queue_count == '0) & ~capture;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      network_rst_n <= 1'b0;
    end else if (launch) begin
      network_rst_n <= port_pin_n & (network_rst_n | quiet);
    end
  end

endmodule
