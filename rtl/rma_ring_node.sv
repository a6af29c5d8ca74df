// ---------------------------------------------------------------------------
// rma_ring_node.sv : register ring node
// ---------------------------------------------------------------------------

module rma_ring_node #(
  parameter int STATUS_WORDS = 2
) (
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,
  input  logic [2:0]                node_id,
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,

  // Status registers in the functional domain
  input  logic                      clk_func,
  input  logic                      rst_func_n,
  input  logic [STATUS_WORDS*32-1:0] status
);

  import rma_pkg::*;

  localparam logic [31:0] ID_BASE          = 32'h4D52_0000;
  localparam logic [7:0]  ADDRESS_ID       = 8'd0;
  localparam logic [7:0]  ADDRESS_SCRATCH  = 8'd1;
  localparam logic [7:0]  ADDRESS_STATUS   = 8'd2;
  localparam int          ADDRESS_COUNT    = 2 + STATUS_WORDS;

  logic ring_reset_n;

  rma_reset_sync u_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .rst_sync_n (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Header and data words
  // ---------------------------------------------------------------------------

  logic       data_expected;
  logic       is_header;
  logic       is_data;
  logic       header_match;
  logic       access_pending;
  logic       access_write;
  logic [7:0] access_address;
  logic       address_known;

  // The word after a header, in the next cycle, is its data word
  assign is_header = in_valid & ~data_expected;
  assign is_data = in_valid & data_expected;
  assign header_match = is_header
                      & (in_data[RING_NODE_LSB +: 3] == node_id)
                      & ~in_data[RING_DONE];

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      data_expected <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      data_expected <= is_header;
      access_pending <= header_match;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (is_header) begin
      access_write <= in_data[RING_WRITE];
      access_address <= in_data[RING_ADDRESS_LSB +: 8];
    end
  end

  assign address_known = access_address < 8'(ADDRESS_COUNT);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [31:0]                 scratch;
  logic [STATUS_WORDS*32-1:0]  status_hold;
  logic [31:0]                 read_value;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      scratch <= '0;
    end else if (is_data && access_pending && access_write && access_address == ADDRESS_SCRATCH) begin
      scratch <= in_data;
    end
  end

  always_comb begin
    read_value = '0;
    if (access_address == ADDRESS_ID) begin
      read_value = ID_BASE + 32'(node_id);
    end else if (access_address == ADDRESS_SCRATCH) begin
      read_value = scratch;
    end else begin
      for (int word = 0; word < STATUS_WORDS; word++) begin
        if (access_address == ADDRESS_STATUS + 8'(word)) begin
          read_value = status_hold[word*32 +: 32];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic [31:0] out_word;

  // An unlisted address returns zero for reads and writes alike. A write to a
  // listed address passes its data word on unchanged.
  always_comb begin
    out_word = in_data;
    if (header_match) begin
      out_word[RING_DONE] = 1'b1;
    end
    if (is_data && access_pending) begin
      if (!address_known) begin
        out_word = '0;
      end else if (!access_write) begin
        out_word = read_value;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    ring_out_data <= out_word;
  end

  assign ring_out_valid = out_valid & ring_reset_n;

  // ---------------------------------------------------------------------------
  // Status snapshots
  // ---------------------------------------------------------------------------

  logic                        snapshot_request;
  logic                        snapshot_ack_ring;
  logic                        request_func;
  logic                        snapshot_ack;
  logic [STATUS_WORDS*32-1:0]  snapshot;

  // Four-phase handshake. The functional side loads the snapshot as it raises
  // its acknowledge and keeps it until the request falls, so the ring side
  // copies a stable word.
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_ring) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_ring) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (snapshot_request && snapshot_ack_ring) begin
      status_hold <= snapshot;
    end
  end

  rma_sync u_request_sync (
    .clk (clk_func),
    .d   (snapshot_request),
    .q   (request_func)
  );

  always_ff @(posedge clk_func) begin
    if (!rst_func_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_func;
    end
  end

  always_ff @(posedge clk_func) begin
    if (rst_func_n && request_func && !snapshot_ack) begin
      snapshot <= status;
    end
  end

  rma_sync u_ack_sync (
    .clk (clk_ring),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

endmodule
