// ---------------------------------------------------------------------------
// rma_event_port.sv : completion merge and event queue
// ---------------------------------------------------------------------------

module rma_event_port (
  input  logic               clk_core,
  input  logic               clk_evt,
  input  logic               rst_core_n,
  input  logic               rst_evt_n,
  input  logic               scan_en,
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

  localparam int DEPTH = 8;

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
  // Divided edges
  // ---------------------------------------------------------------------------

  logic evt_phase_last;
  logic evt_edge_ahead;

  // Core registers read by the clk_evt side hold still at the clk_evt edge
  // and load only in other cycles. In shift mode clk_evt is clk_core and
  // evt_phase stays high, so they load in every cycle there.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_phase_last <= 1'b0;
    end else begin
      evt_phase_last <= evt_phase;
    end
  end

  assign evt_edge_ahead = evt_phase & ~evt_phase_last;

  // ---------------------------------------------------------------------------
  // Merge into the queue (clk_core)
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][127:0] queue;
  logic [3:0]              write_count;
  logic [3:0]              published_count;
  logic [3:0]              head;
  logic                    queue_full;
  logic [3:0]              merge_grant;
  logic [1:0]              merge_index;
  logic [1:0]              merge_pointer;

  // Counts carry a wrap bit. head is the count of records accepted at the
  // pins, as far as the core side has seen.
  assign queue_full = (write_count[3] != head[3]) & (write_count[2:0] == head[2:0]);
  assign merge_grant = queue_full ? 4'b0000 : round_robin(rec_valid, merge_pointer);
  assign merge_index = encode(merge_grant);
  assign rec_ready = merge_grant;

  // A record written at a clk_evt edge lies beyond published_count, so the
  // clk_evt side never reads an entry in the cycle it is written.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] record;

    rma_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (|merge_grant & (write_count[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= rec_data[merge_index];
    end

    assign queue[e] = record;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_count <= '0;
      published_count <= '0;
      merge_pointer <= '0;
    end else begin
      if (|merge_grant) begin
        write_count <= write_count + 4'd1;
        merge_pointer <= merge_index + 2'd1;
      end
      if (!evt_edge_ahead) begin
        published_count <= write_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event-side resets
  // ---------------------------------------------------------------------------

  logic       evt_reset_release;
  logic [1:0] start_count;
  logic       pin_clear;
  logic       pin_hold;

  // rst_evt_n is taken into clk_core by a plain synchronizer and applied at
  // the next clk_evt edge, so that the core side and the pin side see the
  // same acceptances.
  rma_sync u_evt_reset_sync (
    .clk (clk_core),
    .d   (rst_evt_n),
    .q   (evt_reset_release)
  );

  // After a core reset the pin side stays cleared for two clk_evt edges
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      start_count <= '0;
    end else if (evt_phase && start_count != 2'd2) begin
      start_count <= start_count + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pin_clear <= 1'b1;
      pin_hold <= 1'b1;
    end else if (!evt_edge_ahead) begin
      pin_clear <= start_count != 2'd2;
      pin_hold <= (start_count != 2'd2) | ~evt_reset_release;
    end
  end

  // ---------------------------------------------------------------------------
  // Pin side (clk_evt)
  // ---------------------------------------------------------------------------

  logic [3:0] accept_count;
  logic       take;
  logic [3:0] send_index;
  logic       available;

  // The record on the pins is always the oldest one not accepted.
  // accept_count is cleared by the core reset only, so that a record taken
  // at the edge where rst_evt_n is applied still counts.
  assign take = evt_valid & evt_ready;
  assign send_index = accept_count + 4'(take);
  assign available = send_index != published_count;

  always_ff @(posedge clk_evt or negedge rst_core_n) begin
    if (!rst_core_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= ~pin_hold & available;
    end
  end

  always_ff @(posedge clk_evt) begin
    if (pin_clear) begin
      accept_count <= '0;
    end else begin
      accept_count <= send_index;
    end
  end

  // Only a published entry is loaded, because an unpublished one may be
  // written at this very edge and would then differ between a zero-delay
  // simulation and silicon.
  always_ff @(posedge clk_evt) begin
    if (available) begin
      evt_data <= queue[send_index[2:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance record (clk_core, phase cycles)
  // ---------------------------------------------------------------------------

  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

  // The halves of the count count apart, and low_full carries between them
  // without a 32-bit chain
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head <= '0;
      count_low <= '0;
      count_high <= '0;
      low_full <= 1'b0;
    end else if (evt_phase && !pin_clear) begin
      head <= accept_count;
      if (accept_count != head) begin
        count_low <= count_low + 16'd1;
        count_high <= count_high + 16'(low_full);
        low_full <= count_low == 16'hFFFE;
      end
    end
  end

  assign completions = {count_high, count_low};

endmodule
