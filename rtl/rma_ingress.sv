// ---------------------------------------------------------------------------
// rma_ingress.sv : network ingress buffer, credits and link start
// ---------------------------------------------------------------------------

module rma_ingress #(
  parameter int SOURCE_TABLE_DEPTH = 64
) (
  input  logic              clk_port,
  input  logic              rst_core_n,
  input  logic              rst_n,
  input  logic              scan_en,

  // Network link
  input  logic              net_in_valid,
  input  logic [255:0]      net_in_data,
  output logic              net_in_credit,
  output logic              net_link_up,
  input  logic              net_peer_up,
  output logic              link_seen,
  output logic              link_next,

  // Arrival
  output logic              arrival_valid,
  output logic              arrival_header,
  output logic [255:0]      arrival_flit,
  output logic [3:0]        arrival_slot,
  output logic [3:0]        arrival_put_slot,
  input  logic [6:0]        arrival_entry,
  input  logic              pass_through,
  input  logic [6:0]        entries_used,

  // Partial put dropped at link down
  output logic              discard_valid,
  output logic [3:0]        discard_slot,

  // Slots
  output logic              buffer_empty,
  output logic [15:0][15:0] slot_source,
  input  logic [15:0]       release_slots,
  input  logic [15:0]       read_select,
  output logic [255:0]      read_data
);

  import rma_pkg::*;

  localparam int SLOTS = 16;

  // ---------------------------------------------------------------------------
  // Pin registers and link start
  // ---------------------------------------------------------------------------

  logic         in_valid;
  logic [255:0] in_data;
  logic         peer_up;
  logic         link_up_sampled;
  logic         credit_sampled;
  logic [2:0]   link_age;
  logic         link_ready;

  // The link state at an edge is this side's link_up as driven into that
  // edge and peer_up as sampled there, which is what the partner sees. The
  // registers below hold both, with the credit that crossed at the same edge.
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      peer_up <= 1'b0;
      link_up_sampled <= 1'b0;
      credit_sampled <= 1'b0;
    end else begin
      in_valid <= net_in_valid;
      peer_up <= net_peer_up;
      link_up_sampled <= net_link_up;
      credit_sampled <= net_in_credit;
    end
  end

  always_ff @(posedge clk_port) begin
    in_data <= net_in_data;
  end

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      net_link_up <= 1'b0;
    end else begin
      net_link_up <= rst_n;
    end
  end

  // Link state at the last edge, and at the coming edge from the pin. A credit
  // or flit is driven only when the link is up at the edge before it, so that
  // nothing follows a drop of a single cycle.
  assign link_seen = link_up_sampled & peer_up;
  assign link_next = net_link_up & net_peer_up;

  // First credit four cycles after the link is seen up
  always_ff @(posedge clk_port) begin
    if (!rst_n || !link_seen) begin
      link_age <= '0;
    end else if (!link_age[2]) begin
      link_age <= link_age + 3'd1;
    end
  end

  assign link_ready = link_seen & link_next & link_age[2];

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------

  logic [4:0]       credits_out;
  logic [4:0]       occupied_count;
  logic [SLOTS-1:0] occupied;
  logic             accept;
  logic             expect_data;
  logic [3:0]       put_header_slot;
  logic [3:0]       opcode;
  logic             known;
  logic             store;
  logic [SLOTS-1:0] arrival_mask;
  logic [SLOTS-1:0] discard_mask;

  // A flit sent without a credit breaks the protocol and is dropped. The
  // partner's count at the last edge is credits_out, as it stood one edge
  // earlier, which is when the flit was sent.
  assign accept = in_valid & link_seen & (credits_out != '0);

  // Classification
  assign opcode = in_data[HDR_OPCODE_LSB +: 4];
  assign known = is_known(opcode);
  assign arrival_header = ~expect_data;
  assign arrival_valid = accept & (expect_data | known);
  assign arrival_flit = in_data;
  assign arrival_put_slot = put_header_slot;

  // Lowest free slot
  always_comb begin
    arrival_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!occupied[k]) begin
        arrival_slot = 4'(k);
      end
    end
  end

  assign store = arrival_valid & ~pass_through;
  assign arrival_mask = store ? (16'b1 << arrival_slot) : '0;
  assign discard_mask = discard_valid ? (16'b1 << discard_slot) : '0;

  // Put pairing
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      discard_valid <= 1'b0;
    end else begin
      discard_valid <= expect_data & ~link_seen;
      if (!link_seen) begin
        expect_data <= 1'b0;
      end else if (arrival_valid) begin
        expect_data <= arrival_header & (opcode == OP_PUT);
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (arrival_valid && arrival_header) begin
      put_header_slot <= arrival_slot;
    end
    if (!link_seen) begin
      discard_slot <= put_header_slot;
    end
  end

  // Occupancy
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied | arrival_mask) & ~release_slots & ~discard_mask;
    end
  end

  assign occupied_count = 5'($countones(occupied));
  assign buffer_empty = ~|occupied;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic       grant;
  logic [5:0] credits_pending;
  logic [5:0] slots_committed;

  // credits_out follows the partner's count one edge behind it: a credit
  // counts once it crossed at an edge with the link up, and a drop clears it
  // on both sides. The two credits still on their way are held as well.
  assign credits_pending = 6'(credits_out) + 6'(credit_sampled) + 6'(net_in_credit);
  assign slots_committed = 6'(occupied_count) + credits_pending;

  // Every credit holds a free slot and a free source-table entry, so that an
  // arriving header always finds an entry.
  assign grant = link_ready
               & (slots_committed < 6'd16)
               & (8'(entries_used) + 8'(credits_pending) < 8'(SOURCE_TABLE_DEPTH));

  always_ff @(posedge clk_port) begin
    if (!rst_n || !link_seen) begin
      credits_out <= '0;
    end else begin
      credits_out <= credits_out + 5'(credit_sampled) - 5'(accept);
    end
  end

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      net_in_credit <= 1'b0;
    end else if (!rst_n) begin
      net_in_credit <= 1'b0;
    end else begin
      net_in_credit <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot storage
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][255:0] slot_data;
  logic [255:0]            write_data;

  // Headers are stored with their source-table entry in place.
  always_comb begin
    write_data = in_data;
    if (arrival_header) begin
      write_data[HDR_ENTRY_LSB +: 7] = arrival_entry;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic         write_clk;
    logic [255:0] data;

    rma_clock_gate u_write_gate (
      .clk         (clk_port),
      .enable      (accept & (arrival_slot == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= write_data;
    end

    assign slot_data[k] = data;

    assign slot_source[k] = slot_data[k][HDR_SOURCE_LSB +: 16];
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_data = read_data | (slot_data[k] & {256{read_select[k]}});
    end
  end

endmodule
