// ---------------------------------------------------------------------------
// rma_issue.sv : request ordering, fences and issue pick
// ---------------------------------------------------------------------------

module rma_issue (
  input  logic              clk_port,
  input  logic              rst_n,

  // Arrival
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
  output logic              pass_through,

  // Slot reads and releases
  output logic [15:0]       read_select,
  input  logic [255:0]      read_data,
  output logic [15:0]       release_slots,

  // Source table
  output logic [6:0]        discard_entry,
  output logic [6:0]        count_entry,
  input  logic [6:0]        count,

  // Responses
  input  logic              response_valid,
  input  logic [2:0]        response_kind,
  input  logic [6:0]        response_entry,
  input  logic [1:0]        egress_released,

  // Crossing
  input  logic [2:0]        credit_return,
  output logic              beat_valid,
  output logic [1:0]        beat_bank,
  output logic              beat_last,
  output logic [255:0]      beat_data
);

  import rma_pkg::*;

  localparam int SLOTS = 16;

  // Crossbar credits plus the two beats that the core side can hold
  localparam logic [2:0] TOKENS        = 3'd6;
  localparam logic [6:0] MAX_IN_FLIGHT = 7'd64;
  localparam logic [4:0] EGRESS_FLITS  = 5'd16;

  // ---------------------------------------------------------------------------
  // Arrival decode
  // ---------------------------------------------------------------------------

  logic [3:0]  arrival_opcode;
  logic        arrival_put;
  logic        arrival_get;
  logic        arrival_fetch;
  logic        arrival_fence;
  logic [15:0] arrival_source;

  assign arrival_opcode = arrival_flit[HDR_OPCODE_LSB +: 4];
  assign arrival_put = arrival_opcode == OP_PUT;
  assign arrival_get = arrival_opcode == OP_GET;
  assign arrival_fetch = is_atomic(arrival_opcode) & arrival_flit[HDR_FETCH];
  assign arrival_fence = arrival_flit[HDR_FENCE];
  assign arrival_source = arrival_flit[HDR_SOURCE_LSB +: 16];

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]            waiting;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0][SLOTS-1:0] depends;
  logic [SLOTS-1:0][6:0]       entry;
  logic [SLOTS-1:0]            is_put;
  logic [SLOTS-1:0]            data_present;
  logic [SLOTS-1:0][3:0]       data_slot;
  logic [SLOTS-1:0]            fenced;
  logic [SLOTS-1:0]            flushed;
  logic [SLOTS-1:0]            needs_two;
  logic [SLOTS-1:0]            needs_one;
  logic [SLOTS-1:0]            blocked;

  // Slots behind an earlier request of the same source
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = |depends[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Resources
  // ---------------------------------------------------------------------------

  logic [2:0] tokens;
  logic [6:0] in_flight;
  logic [4:0] egress_committed;
  logic       tokens_one;
  logic       tokens_two;
  logic       egress_one;
  logic       egress_two;
  logic       in_flight_room;

  assign tokens_one = tokens != '0;
  assign tokens_two = tokens >= 3'd2;
  assign egress_one = egress_committed < EGRESS_FLITS;
  assign egress_two = egress_committed < EGRESS_FLITS - 5'd1;
  assign in_flight_room = in_flight < MAX_IN_FLIGHT;

  // ---------------------------------------------------------------------------
  // Fence engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_DRAIN,
    FENCE_FLUSH,
    FENCE_WAIT
  } fence_state_t;

  fence_state_t     fence_state;
  logic [SLOTS-1:0] fence_slot;
  logic [6:0]       fence_entry;
  logic [1:0]       flush_bank;
  logic [2:0]       flush_left;
  logic [SLOTS-1:0] fence_candidate;
  logic [SLOTS-1:0] fence_oldest;
  logic             fence_start;
  logic [4:0]       fence_followers;
  logic             idle;
  logic             flush_start;
  logic             flush_send;
  logic             flush_done;
  logic             room_block;

  assign fence_candidate = waiting & fenced & ~flushed & (~is_put | data_present) & ~blocked;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fence_oldest[i] = fence_candidate[i] & ~|(fence_candidate & older[i]);
    end
  end

  assign fence_start = (fence_state == FENCE_IDLE) & |fence_candidate;
  assign count_entry = fence_entry;

  // The source is idle when its references are the fence and the requests
  // waiting behind it, all of which depend on the fence's slot.
  always_comb begin
    fence_followers = '0;
    for (int i = 0; i < SLOTS; i++) begin
      fence_followers = fence_followers + 5'(waiting[i] & |(depends[i] & fence_slot));
    end
  end

  assign idle = count == 7'(fence_followers) + 7'd1;

  // The flush reserves four operations in flight. While it waits for room,
  // requests are held back so that room frees up.
  assign flush_start = (fence_state == FENCE_DRAIN) & idle & (in_flight <= MAX_IN_FLIGHT - 7'd4);
  assign room_block = (fence_state == FENCE_DRAIN) & idle & ~flush_start;

  assign flush_done = response_valid & (response_kind == RSP_FLUSH_DONE) & (response_entry == fence_entry);

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  logic             data_phase;
  logic [3:0]       data_phase_slot;
  logic [1:0]       data_phase_bank;
  logic             request_block;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] fits;
  logic [SLOTS-1:0] allowed;
  logic [SLOTS-1:0] pick;
  logic             picked;
  logic             oldest_put;
  logic             oldest_two;
  logic             oldest_one;
  logic             any_candidate;
  logic             credit_short;
  logic             egress_short;
  logic             pick_put;
  logic             pick_two;
  logic             pick_one;
  logic [3:0]       pick_data_slot;

  assign flush_send = (fence_state == FENCE_FLUSH) & tokens_one & ~data_phase;
  assign request_block = data_phase | (fence_state == FENCE_FLUSH) | room_block | discard_valid | ~in_flight_room;

  assign candidate = waiting & ~blocked & (~is_put | data_present) & (~fenced | flushed);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = candidate[i] & ~|(candidate & older[i]);
    end
  end

  assign any_candidate = |candidate;
  assign oldest_put = |(oldest & is_put);
  assign oldest_two = |(oldest & needs_two);
  assign oldest_one = |(oldest & needs_one);

  // While the oldest request lacks crossbar credits or egress space, no
  // younger request may take them.
  assign credit_short = any_candidate & (oldest_put ? ~tokens_two : ~tokens_one);
  assign egress_short = any_candidate & (oldest_two ? ~egress_two : (oldest_one & ~egress_one));

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fits[i] = (is_put[i] ? tokens_two : tokens_one)
              & (needs_two[i] ? egress_two : (~needs_one[i] | egress_one));
      allowed[i] = candidate[i] & fits[i] & ~(egress_short & (needs_two[i] | needs_one[i]));
    end
    if (credit_short || request_block) begin
      allowed = '0;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = allowed[i] & ~|(allowed & older[i]);
    end
  end

  assign picked = |pick;
  assign pick_put = |(pick & is_put);
  assign pick_two = |(pick & needs_two);
  assign pick_one = |(pick & needs_one);

  always_comb begin
    pick_data_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_data_slot = pick_data_slot | (data_slot[i] & {4{pick[i]}});
    end
  end

  // Pass through an empty buffer
  assign pass_through = buffer_empty & ~request_block & arrival_valid & arrival_header
                      & ~arrival_put & ~arrival_fence & tokens_one
                      & (arrival_get ? egress_two : (~arrival_fetch | egress_one));

  // ---------------------------------------------------------------------------
  // Slot reads and releases
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] data_phase_mask;
  logic [SLOTS-1:0] discard_mask;
  logic [SLOTS-1:0] write_mask;
  logic [SLOTS-1:0] leave_mask;
  logic [SLOTS-1:0] arrival_match;

  assign data_phase_mask = data_phase ? (16'b1 << data_phase_slot) : '0;
  assign discard_mask = discard_valid ? (16'b1 << discard_slot) : '0;
  assign write_mask = (arrival_valid & arrival_header & ~pass_through) ? (16'b1 << arrival_slot) : '0;
  assign leave_mask = pick | discard_mask;

  assign read_select = data_phase_mask | (flush_send ? fence_slot : '0) | pick;
  assign release_slots = data_phase_mask | pick;

  always_comb begin
    discard_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      discard_entry = discard_entry | (entry[i] & {7{discard_mask[i]}});
    end
  end

  // Earlier waiting requests of the arriving source
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      arrival_match[k] = waiting[k] & (slot_source[k] == arrival_source);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      waiting <= '0;
      flushed <= '0;
    end else begin
      waiting <= (waiting | write_mask) & ~leave_mask;
      flushed <= (flushed | ((fence_state == FENCE_WAIT && flush_left == '0) ? fence_slot : '0)) & ~write_mask;
    end
  end

  always_ff @(posedge clk_port) begin
    for (int r = 0; r < SLOTS; r++) begin
      if (write_mask[r]) begin
        older[r] <= waiting & ~leave_mask;
        depends[r] <= arrival_match & ~leave_mask;
        entry[r] <= arrival_entry;
        is_put[r] <= arrival_put;
        fenced[r] <= arrival_fence;
        needs_two[r] <= arrival_get;
        needs_one[r] <= arrival_fetch;
        data_present[r] <= 1'b0;
      end else begin
        older[r] <= older[r] & ~write_mask;
        depends[r] <= depends[r] & ~leave_mask & ~write_mask;
        if (arrival_valid && !arrival_header && arrival_put_slot == 4'(r)) begin
          data_present[r] <= 1'b1;
          data_slot[r] <= arrival_slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fence engine registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      fence_state <= FENCE_IDLE;
      fence_slot <= '0;
      flush_bank <= '0;
      flush_left <= '0;
    end else begin
      case (fence_state)
        FENCE_IDLE: begin
          if (fence_start) begin
            fence_state <= FENCE_DRAIN;
            fence_slot <= fence_oldest;
          end
        end
        FENCE_DRAIN: begin
          if (flush_start) begin
            fence_state <= FENCE_FLUSH;
            flush_bank <= '0;
            flush_left <= 3'd4;
          end
        end
        FENCE_FLUSH: begin
          if (flush_send) begin
            flush_bank <= flush_bank + 2'd1;
            if (flush_bank == 2'd3) begin
              fence_state <= FENCE_WAIT;
            end
          end
          if (flush_done) begin
            flush_left <= flush_left - 3'd1;
          end
        end
        default: begin
          if (flush_left == '0) begin
            fence_state <= FENCE_IDLE;
          end else if (flush_done) begin
            flush_left <= flush_left - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_port) begin
    if (fence_start) begin
      fence_entry <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (fence_oldest[i]) begin
          fence_entry <= entry[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resource counts
  // ---------------------------------------------------------------------------

  logic       issue;
  logic       issue_two;
  logic       issue_one;
  logic [2:0] tokens_used;
  logic       response_ack;

  assign issue = picked | pass_through;
  assign issue_two = pick_two | (pass_through & arrival_get);
  assign issue_one = pick_one | (pass_through & arrival_fetch);
  assign tokens_used = pick_put ? 3'd2 : 3'((issue | flush_send) ? 1 : 0);

  assign response_ack = response_valid & (response_kind == RSP_ACK
                                         || response_kind == RSP_FETCH
                                         || response_kind == RSP_GET_HIGH
                                         || response_kind == RSP_FLUSH_DONE);

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      tokens <= TOKENS;
      in_flight <= '0;
      egress_committed <= '0;
    end else begin
      tokens <= tokens - tokens_used + credit_return;
      in_flight <= in_flight + 7'(issue) + (flush_start ? 7'd4 : 7'd0) - 7'(response_ack);
      egress_committed <= egress_committed + (issue_two ? 5'd2 : 5'(issue_one)) - 5'(egress_released);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [255:0] pass_data;
  logic [255:0] flush_data;

  always_comb begin
    pass_data = arrival_flit;
    pass_data[HDR_ENTRY_LSB +: 7] = arrival_entry;
  end

  always_comb begin
    flush_data = '0;
    flush_data[HDR_OPCODE_LSB +: 4] = OP_FLUSH;
    flush_data[HDR_SOURCE_LSB +: 16] = read_data[HDR_SOURCE_LSB +: 16];
    flush_data[HDR_TAG_LSB +: 16] = read_data[HDR_TAG_LSB +: 16];
    flush_data[HDR_ENTRY_LSB +: 7] = read_data[HDR_ENTRY_LSB +: 7];
  end

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      beat_valid <= data_phase | flush_send | issue;
      data_phase <= pick_put;
    end
  end

  always_ff @(posedge clk_port) begin
    beat_last <= ~pick_put;
    if (pass_through) begin
      beat_data <= pass_data;
      beat_bank <= arrival_flit[HDR_ADDRESS_LSB + 5 +: 2];
    end else if (flush_send) begin
      beat_data <= flush_data;
      beat_bank <= flush_bank;
    end else if (data_phase) begin
      beat_data <= read_data;
      beat_bank <= data_phase_bank;
    end else begin
      beat_data <= read_data;
      beat_bank <= read_data[HDR_ADDRESS_LSB + 5 +: 2];
    end
    if (pick_put) begin
      data_phase_slot <= pick_data_slot;
      data_phase_bank <= read_data[HDR_ADDRESS_LSB + 5 +: 2];
    end
  end

endmodule
