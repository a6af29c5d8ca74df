// ---------------------------------------------------------------------------
// rma_bank_queue.sv : bank input queue with replay
// ---------------------------------------------------------------------------

module rma_bank_queue #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         rst_n,

  // Writes and retirement
  input  logic         accept,
  input  logic [1:0]   req_port,
  input  logic [255:0] req_header,
  input  logic         retire,
  input  logic         finish_retire,
  output logic [1:0]   count,

  // Issue: the entry after the one in stage T, else the request at the input
  input  logic         t_valid,
  output logic         have_unissued,
  output logic [6:0]   issue_set,
  output logic         issue_half,
  output logic [3:0]   issue_opcode,
  output logic         issue_completion,

  // Head: the entry in stage T or on the slow path
  output logic [39:3]  head_address,
  output logic [3:0]   head_opcode,
  output logic [1:0]   head_port,
  output logic         head_completion,

  // Main: the entry in stage D, or the head while stage D is empty
  output logic [3:0]   main_opcode,
  output logic         main_fetch,
  output logic         main_completion,
  output logic [1:0]   main_port,
  output logic [6:0]   main_entry,
  output logic [15:0]  main_source,
  output logic [15:0]  main_tag,
  output logic [39:0]  main_address,
  output logic [63:0]  main_operand,
  output logic [63:0]  main_compare
);

  import rma_pkg::*;

  localparam int DEPTH = 2;

  // Address bits 6:5 always equal BANK, so they are not stored
  typedef struct packed {
    logic [3:0]  opcode;
    logic        fetch;
    logic        completion;
    logic [1:0]  port;
    logic [6:0]  entry;
    logic [15:0] source;
    logic [15:0] tag;
    logic [39:7] address_high;
    logic [4:0]  address_low;
    logic [63:0] operand;
    logic [63:0] compare;
  } entry_t;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  entry_t           slots [DEPTH];
  entry_t           incoming;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] issue_select;
  logic [DEPTH-1:0] main_select;
  entry_t           issue_value;
  entry_t           head_value;
  entry_t           main_value;

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------

  always_comb begin
    incoming.opcode       = req_header[HDR_OPCODE_LSB +: 4];
    incoming.fetch        = req_header[HDR_FETCH];
    incoming.completion   = req_header[HDR_COMPLETION] && req_header[HDR_OPCODE_LSB +: 4] != OP_FLUSH;
    incoming.port         = req_port;
    incoming.entry        = req_header[HDR_ENTRY_LSB +: 7];
    incoming.source       = req_header[HDR_SOURCE_LSB +: 16];
    incoming.tag          = req_header[HDR_TAG_LSB +: 16];
    incoming.address_high = req_header[HDR_ADDRESS_LSB + 7 +: 33];
    incoming.address_low  = req_header[HDR_ADDRESS_LSB +: 5];
    incoming.operand      = req_header[HDR_OPERAND_LSB +: 64];
    incoming.compare      = req_header[HDR_COMPARE_LSB +: 64];
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic   slot_clk;
    entry_t value;

    rma_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (accept && tail[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= incoming;
    end

    assign slots[slot] = value;
  end

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head  <= 2'b01;
      tail  <= 2'b01;
      count <= '0;
    end else begin
      if (retire) begin
        head <= rotate(head);
      end
      if (accept) begin
        tail <= rotate(tail);
      end
      count <= count + 2'(accept) - 2'(retire);
    end
  end

  // The entry retired by stage T is read again in stage D. A request is
  // taken only into a free slot, so that slot is written at the end of
  // stage D at the earliest. Without stage D the main port reads the head:
  // its select is thus the head before stage T moves it, in flops of its
  // own, as it drives every bit of the port.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      main_select <= 2'b01;
    end else begin
      main_select <= finish_retire ? rotate(head) : head;
    end
  end

  // -------------------------------------------------------------------------
  // Read ports
  // -------------------------------------------------------------------------

  // Selects are one-hot, so each port is an AND-OR
  assign have_unissued = count > {1'b0, t_valid};
  assign issue_select  = t_valid ? rotate(head) : head;

  always_comb begin
    issue_value = '0;
    head_value  = '0;
    main_value  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      issue_value = issue_value | ({$bits(entry_t){issue_select[slot]}} & slots[slot]);
      head_value  = head_value | ({$bits(entry_t){head[slot]}} & slots[slot]);
      main_value  = main_value | ({$bits(entry_t){main_select[slot]}} & slots[slot]);
    end
  end

  // With every entry in the pipeline, the request at the input issues in
  // the cycle it is taken
  assign issue_set        = have_unissued ? issue_value.address_high[13:7] : incoming.address_high[13:7];
  assign issue_half       = have_unissued ? issue_value.address_low[4] : incoming.address_low[4];
  assign issue_opcode     = have_unissued ? issue_value.opcode : incoming.opcode;
  assign issue_completion = have_unissued ? issue_value.completion : incoming.completion;

  assign head_address    = {head_value.address_high, BANK, head_value.address_low[4:3]};
  assign head_opcode     = head_value.opcode;
  assign head_port       = head_value.port;
  assign head_completion = head_value.completion;

  assign main_opcode     = main_value.opcode;
  assign main_fetch      = main_value.fetch;
  assign main_completion = main_value.completion;
  assign main_port       = main_value.port;
  assign main_entry      = main_value.entry;
  assign main_source     = main_value.source;
  assign main_tag        = main_value.tag;
  assign main_address    = {main_value.address_high, BANK, main_value.address_low};
  assign main_operand    = main_value.operand;
  assign main_compare    = main_value.compare;

endmodule
