// ---------------------------------------------------------------------------
// rma_crossbar.sv : 4x4 request and response switches
// ---------------------------------------------------------------------------

module rma_crossbar (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               port_phase,

  // Partitions
  input  logic [3:0]         xreq_valid,
  input  logic [3:0][1:0]    xreq_bank,
  input  logic [3:0]         xreq_last,
  input  logic [3:0][255:0]  xreq_data,
  output logic [3:0]         xreq_credit,
  output logic [3:0]         xrsp_valid,
  output logic [3:0][2:0]    xrsp_kind,
  output logic [3:0][6:0]    xrsp_entry,
  output logic [3:0][15:0]   xrsp_tag,
  output logic [3:0][127:0]  xrsp_data,

  // Banks
  output logic [3:0]         bank_req_valid,
  input  logic [3:0]         bank_req_ready,
  output logic [3:0][1:0]    bank_req_port,
  output logic [3:0][255:0]  bank_req_header,
  output logic [3:0][255:0]  bank_req_data,
  input  logic [3:0]         bank_rsp_valid,
  output logic [3:0]         bank_rsp_ready,
  input  logic [3:0][1:0]    bank_rsp_port,
  input  logic [3:0][2:0]    bank_rsp_kind,
  input  logic [3:0][6:0]    bank_rsp_entry,
  input  logic [3:0][15:0]   bank_rsp_tag,
  input  logic [3:0][127:0]  bank_rsp_data
);

  import rma_pkg::*;

  // ---------------------------------------------------------------------------
  // Arbitration helpers
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      index = pointer + 2'(offset);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Request queues, one per partition
  // ---------------------------------------------------------------------------

  logic [3:0][3:0][255:0] queue_data;
  logic [3:0][3:0][1:0]   queue_bank;
  logic [3:0][3:0]        queue_last;
  logic [3:0][1:0]        write_index;
  logic [3:0][1:0]        read_index;
  logic [3:0][2:0]        queue_count;
  logic [3:0]             queue_pop;
  logic [3:0][255:0]      head_data;
  logic [3:0][1:0]        head_bank;
  logic [3:0]             head_last;
  logic [3:0]             head_startable;
  logic [3:0]             partition_in_put;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data;
      logic [1:0]   bank;
      logic         last;

      rma_clock_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (xreq_valid[p] & (write_index[p] == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= xreq_data[p];
        bank <= xreq_bank[p];
        last <= xreq_last[p];
      end

      assign queue_data[p][e] = data;
      assign queue_bank[p][e] = bank;
      assign queue_last[p][e] = last;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        write_index[p] <= '0;
        read_index[p] <= '0;
        queue_count[p] <= '0;
        xreq_credit[p] <= 1'b0;
      end else begin
        if (xreq_valid[p]) begin
          write_index[p] <= write_index[p] + 2'd1;
        end
        if (queue_pop[p]) begin
          read_index[p] <= read_index[p] + 2'd1;
        end
        queue_count[p] <= queue_count[p] + 3'(xreq_valid[p]) - 3'(queue_pop[p]);
        xreq_credit[p] <= queue_pop[p];
      end
    end

    assign head_data[p] = queue_data[p][read_index[p]];
    assign head_bank[p] = queue_bank[p][read_index[p]];
    assign head_last[p] = queue_last[p][read_index[p]];

    // A put header starts only once its data beat is queued behind it, so
    // that the bank is held for exactly one cycle between the two beats.
    assign head_startable[p] = ~partition_in_put[p]
                             & (head_last[p] ? queue_count[p] != 3'd0 : queue_count[p] >= 3'd2);
  end

  // ---------------------------------------------------------------------------
  // Request switch and bank input registers
  // ---------------------------------------------------------------------------

  logic [3:0]        input_waiting;
  logic [3:0][1:0]   request_pointer;
  logic [3:0][3:0]   request_grant;
  logic [3:0]        bank_free;
  logic [3:0][1:0]   beat_source;
  logic [3:0][255:0] beat;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] request;
    logic       beat_last;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = head_startable[p] & (head_bank[p] == 2'(b));
    end

    // Bank selection
    assign bank_free[b] = ~input_waiting[b] & (~bank_req_valid[b] | bank_req_ready[b]);
    assign request_grant[b] = bank_free[b] ? round_robin(request, request_pointer[b]) : 4'b0000;
    assign beat_source[b] = input_waiting[b] ? bank_req_port[b] : encode(request_grant[b]);
    assign beat[b] = head_data[beat_source[b]];
    assign beat_last = head_last[beat_source[b]];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        bank_req_valid[b] <= 1'b0;
        input_waiting[b] <= 1'b0;
        request_pointer[b] <= '0;
      end else if (input_waiting[b]) begin
        bank_req_valid[b] <= 1'b1;
        input_waiting[b] <= 1'b0;
      end else if (bank_free[b]) begin
        bank_req_valid[b] <= |request_grant[b] & beat_last;
        input_waiting[b] <= |request_grant[b] & ~beat_last;
        if (|request_grant[b]) begin
          request_pointer[b] <= beat_source[b] + 2'd1;
        end
      end
    end

    // Header and data beats
    logic         header_clk;
    logic         data_clk;
    logic [255:0] header;
    logic [1:0]   port;
    logic [255:0] data;

    rma_clock_gate u_header_gate (
      .clk         (clk_core),
      .enable      (bank_free[b] & |request_grant[b]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    rma_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (input_waiting[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= beat[b];
      port <= beat_source[b];
    end

    always_ff @(posedge data_clk) begin
      data <= beat[b];
    end

    assign bank_req_header[b] = header;
    assign bank_req_port[b] = port;
    assign bank_req_data[b] = data;
  end

  // Queue pops
  always_comb begin
    queue_pop = '0;
    partition_in_put = '0;
    for (int b = 0; b < 4; b++) begin
      queue_pop = queue_pop | request_grant[b];
      if (input_waiting[b]) begin
        queue_pop[bank_req_port[b]] = 1'b1;
        partition_in_put[bank_req_port[b]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response switch and hub registers
  // ---------------------------------------------------------------------------

  logic            port_phase_last;
  logic            next_phase;
  logic [3:0]      get_locked;
  logic [3:0][1:0] get_lock_bank;
  logic [3:0][1:0] response_pointer;
  logic [3:0][3:0] response_grant;

  // Next cycle is a phase cycle
  // port_phase alternates in functional mode and stays high in shift mode.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_phase_last <= 1'b0;
    end else begin
      port_phase_last <= port_phase;
    end
  end

  assign next_phase = ~port_phase | port_phase_last;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [3:0]   request;
    logic [1:0]   source;
    logic         granted;
    logic [2:0]   selected_kind;
    logic [6:0]   selected_entry;
    logic [15:0]  selected_tag;
    logic [127:0] selected_data;

    // A partition that took a GET_LOW listens only to that bank until its
    // GET_HIGH, so the two beats of a get are never split.
    for (genvar b = 0; b < 4; b++) begin : g_request
      assign request[b] = bank_rsp_valid[b] & (bank_rsp_port[b] == 2'(p))
                        & (~get_locked[p] | (get_lock_bank[p] == 2'(b)));
    end

    assign response_grant[p] = next_phase ? round_robin(request, response_pointer[p]) : 4'b0000;
    assign source = encode(response_grant[p]);
    assign granted = |response_grant[p];

    always_comb begin
      selected_kind = '0;
      selected_entry = '0;
      selected_tag = '0;
      selected_data = '0;
      for (int b = 0; b < 4; b++) begin
        selected_kind = selected_kind | ({3{response_grant[p][b]}} & bank_rsp_kind[b]);
        selected_entry = selected_entry | ({7{response_grant[p][b]}} & bank_rsp_entry[b]);
        selected_tag = selected_tag | ({16{response_grant[p][b]}} & bank_rsp_tag[b]);
        selected_data = selected_data | ({128{response_grant[p][b]}} & bank_rsp_data[b]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        xrsp_valid[p] <= 1'b0;
        get_locked[p] <= 1'b0;
        get_lock_bank[p] <= '0;
        response_pointer[p] <= '0;
      end else begin
        xrsp_valid[p] <= granted;
        if (granted) begin
          response_pointer[p] <= source + 2'd1;
          if (selected_kind == RSP_GET_LOW) begin
            get_locked[p] <= 1'b1;
            get_lock_bank[p] <= source;
          end else if (selected_kind == RSP_GET_HIGH) begin
            get_locked[p] <= 1'b0;
          end
        end
      end
    end

    // The hub loads in every cycle. With no grant it takes zeros, so the
    // long wires to the partitions stay quiet between beats.
    always_ff @(posedge clk_core) begin
      xrsp_kind[p] <= selected_kind;
      xrsp_entry[p] <= selected_entry;
      xrsp_tag[p] <= selected_tag;
      xrsp_data[p] <= selected_data;
    end
  end

  always_comb begin
    bank_rsp_ready = '0;
    for (int p = 0; p < 4; p++) begin
      bank_rsp_ready = bank_rsp_ready | response_grant[p];
    end
  end

endmodule
