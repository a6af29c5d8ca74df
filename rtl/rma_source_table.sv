// ---------------------------------------------------------------------------
// rma_source_table.sv : source CAM with per-source reference counts
// ---------------------------------------------------------------------------

module rma_source_table #(
  parameter int SOURCE_TABLE_DEPTH = 64
) (
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic        scan_en,

  // Arrival of a request header
  input  logic        lookup_valid,
  input  logic [15:0] lookup_source,
  output logic [6:0]  lookup_entry,

  // A partial put dropped from the ingress buffer
  input  logic        discard_valid,
  input  logic [6:0]  discard_entry,

  // Acknowledgement from a bank
  input  logic        ack_valid,
  input  logic [6:0]  ack_entry,

  // Queries
  input  logic [6:0]  source_entry,
  output logic [15:0] source,
  input  logic [6:0]  count_entry,
  output logic [6:0]  count,
  output logic [6:0]  entries_used
);

  localparam int DEPTH = SOURCE_TABLE_DEPTH;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][15:0] entry_source;
  logic [DEPTH-1:0][6:0]  references;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       allocate;
  logic [6:0]             match_entry;
  logic [6:0]             free_entry;
  logic                   hit;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = valid[e] & (entry_source[e] == lookup_source);
    end
  end

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (match[e]) begin
        match_entry = match_entry | 7'(e);
      end
    end
  end

  // Lowest free entry
  always_comb begin
    free_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = 7'(e);
      end
    end
  end

  assign hit = |match;
  assign lookup_entry = hit ? match_entry : free_entry;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      allocate[e] = lookup_valid & ~hit & (free_entry == 7'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // References count the requests waiting in the ingress buffer and the
  // operations not yet acknowledged. An issue moves a request from one to the
  // other and leaves the count as it is.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        arrive;
    logic        drop;
    logic        ack;
    logic [6:0]  references_left;
    logic        write_clk;
    logic [15:0] stored_source;

    assign arrive = lookup_valid & (match[e] | allocate[e]);
    assign drop = discard_valid & (discard_entry == 7'(e));
    assign ack = ack_valid & (ack_entry == 7'(e));

    // The lookup comes late in the cycle, so it only selects between counts
    // that are ready before it.
    assign references_left = references[e] - 7'(drop) - 7'(ack);

    always_ff @(posedge clk_port) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        references[e] <= '0;
      end else begin
        valid[e] <= allocate[e] | (valid[e] & (arrive | (references_left != '0)));
        references[e] <= arrive ? references_left + 7'd1 : references_left;
      end
    end

    // The free entry takes every looked-up source, and keeps it only when
    // the lookup missed. This keeps the CAM out of the clock gate's enable.
    rma_clock_gate u_write_gate (
      .clk         (clk_port),
      .enable      (lookup_valid & (free_entry == 7'(e))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored_source <= lookup_source;
    end

    assign entry_source[e] = stored_source;
  end

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------

  always_comb begin
    source = '0;
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (source_entry == 7'(e)) begin
        source = entry_source[e];
      end
      if (count_entry == 7'(e)) begin
        count = references[e];
      end
    end
  end

  assign entries_used = 7'($countones(valid));

endmodule
