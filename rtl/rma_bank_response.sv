// ---------------------------------------------------------------------------
// rma_bank_response.sv : bank result register and completion record
// ---------------------------------------------------------------------------

module rma_bank_response #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         rst_n,

  // Results, at most one per cycle
  input  logic         push_valid,
  input  logic [2:0]   push_kind,
  input  logic [1:0]   push_port,
  input  logic [6:0]   push_entry,
  input  logic [15:0]  push_tag,
  input  logic [3:0]   push_opcode,
  input  logic [63:0]  push_value,
  input  logic         push_record,
  input  logic         push_fetch,
  input  logic [15:0]  push_source,
  input  logic [39:0]  push_address,
  output logic         out_full,
  output logic         spare_full,
  output logic         record_busy,

  // A get's block, held until its second beat has left
  input  logic [255:0] line,
  output logic         get_sent,

  // Responses
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [2:0]   rsp_kind,
  output logic [6:0]   rsp_entry,
  output logic [15:0]  rsp_tag,
  output logic [127:0] rsp_data,

  // Completion records
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  import rma_pkg::*;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  port;
    logic [6:0]  entry;
    logic [15:0] tag;
    logic [3:0]  opcode;
    logic [63:0] value;
  } result_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [6:0]  entry;
    logic [15:0] tag;
  } label_t;

  // Address bits 6:5 always equal the bank's own number
  typedef struct packed {
    logic [39:7] address_high;
    logic [4:0]  address_low;
    logic [15:0] tag;
    logic [15:0] source;
    logic        fetch;
    logic [1:0]  port;
    logic [3:0]  opcode;
  } record_t;

  result_t      pushed;
  result_t      spare;
  logic         spare_record;
  logic [2:0]   source_kind;
  label_t       source;
  logic         source_record;
  logic         pop;
  logic         reload_high;
  logic         out_free;
  logic         load_spare;
  logic         load_push;
  logic         load_out;
  logic         spare_load;
  logic         out_wait;
  logic         out_get_record;
  logic         out_full_next;
  logic         out_wait_next;
  logic         record_valid_next;
  logic [1:0]   take_fetch;
  logic [1:0]   take_ack;
  logic         take_low;
  logic [127:0] next_data;
  logic         spare_clk;
  logic         out_clk;
  logic         label_clk;
  logic         record_clk;
  logic [2:0]   kind_n;
  logic [127:0] data_n;
  label_t       label_n;
  record_t      record_n;
  record_t      record;

  // -------------------------------------------------------------------------
  // Moves
  // -------------------------------------------------------------------------

  // The output register takes the spare entry first, then a new result. A
  // get's entry loads again for its second beat.
  assign pop         = rsp_valid && rsp_ready;
  assign reload_high = pop && rsp_kind == RSP_GET_LOW;
  assign out_free    = (!out_full || pop) && !reload_high;
  assign load_spare  = out_free && spare_full;
  assign load_push   = out_free && !spare_full && push_valid;
  assign load_out    = reload_high || load_spare || load_push;
  assign spare_load  = push_valid && !load_push;
  assign get_sent    = pop && rsp_kind == RSP_GET_HIGH;

  always_comb begin
    pushed.kind   = push_kind;
    pushed.port   = push_port;
    pushed.entry  = push_entry;
    pushed.tag    = push_tag;
    pushed.opcode = push_opcode;
    pushed.value  = push_value;
  end

  always_comb begin
    if (load_spare) begin
      source_kind   = spare.kind;
      source        = {spare.port, spare.entry, spare.tag};
      source_record = spare_record;
    end else begin
      source_kind   = push_kind;
      source        = {push_port, push_entry, push_tag};
      source_record = push_record;
    end
  end

  // -------------------------------------------------------------------------
  // Spare entry
  // -------------------------------------------------------------------------

  rma_clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= pushed;
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  // Data is an AND-OR of its sources: the old word and opcode of a fetch,
  // the opcode of an acknowledgement, or a half of the get's block
  always_comb begin
    take_fetch[0] = load_spare && spare.kind == RSP_FETCH;
    take_fetch[1] = load_push && push_kind == RSP_FETCH;
    take_ack[0]   = load_spare && spare.kind == RSP_ACK;
    take_ack[1]   = load_push && push_kind == RSP_ACK;
    take_low      = (load_spare || load_push) && source_kind == RSP_GET_LOW;

    next_data        = ({128{reload_high}} & line[255:128]) | ({128{take_low}} & line[127:0]);
    next_data[63:0]  = next_data[63:0] | ({64{take_fetch[0]}} & spare.value)
                       | ({64{take_fetch[1]}} & push_value);
    next_data[67:64] = next_data[67:64] | ({4{take_fetch[0]}} & spare.opcode)
                       | ({4{take_fetch[1]}} & push_opcode);
    next_data[3:0]   = next_data[3:0] | ({4{take_ack[0]}} & spare.opcode)
                       | ({4{take_ack[1]}} & push_opcode);
  end

  rma_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Port, entry and tag stay for the second beat of a get
  rma_clock_gate u_label_gate (
    .clk         (clk_core),
    .enable      (load_spare || load_push),
    .test_enable (scan_en),
    .gated_clk   (label_clk)
  );

  // Output registers hold the complement. The kit's flops have an inverted
  // output only, so the value leaves them with no inverter.
  always_ff @(posedge out_clk) begin
    kind_n <= ~(reload_high ? RSP_GET_HIGH : source_kind);
    data_n <= ~next_data;
  end

  always_ff @(posedge label_clk) begin
    label_n <= ~source;
  end

  assign rsp_kind  = ~kind_n;
  assign rsp_data  = ~data_n;
  assign rsp_port  = ~label_n.port;
  assign rsp_entry = ~label_n.entry;
  assign rsp_tag   = ~label_n.tag;

  // A result that carries a record is not offered until the record is
  // taken. A get's record goes with its second beat.
  always_comb begin
    out_full_next = (out_full && !pop) || load_out;
    out_wait_next = out_wait;
    if (reload_high) begin
      out_wait_next = out_get_record;
    end else if (load_out) begin
      out_wait_next = source_record && source_kind != RSP_GET_LOW;
    end
    out_wait_next = out_wait_next && record_valid_next;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_full       <= 1'b0;
      out_wait       <= 1'b0;
      out_get_record <= 1'b0;
      rsp_valid      <= 1'b0;
      spare_full     <= 1'b0;
      spare_record   <= 1'b0;
      evt_valid      <= 1'b0;
    end else begin
      out_full   <= out_full_next;
      out_wait   <= out_wait_next;
      rsp_valid  <= out_full_next && !out_wait_next;
      spare_full <= (spare_full && !load_spare) || spare_load;
      evt_valid  <= record_valid_next;
      if (load_out && !reload_high && source_kind == RSP_GET_LOW) begin
        out_get_record <= source_record;
      end
      if (spare_load) begin
        spare_record <= push_record;
      end else begin
        spare_record <= spare_record && record_valid_next;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Record
  // -------------------------------------------------------------------------

  // One record at a time: the bank issues a request that writes one only
  // while no other is on its way
  assign record_valid_next = (push_valid && push_record) || (evt_valid && !evt_ready);
  assign record_busy       = evt_valid;

  rma_clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      (push_valid && push_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_n.address_high <= ~push_address[39:7];
    record_n.address_low  <= ~push_address[4:0];
    record_n.tag          <= ~push_tag;
    record_n.source       <= ~push_source;
    record_n.fetch        <= ~push_fetch;
    record_n.port         <= ~push_port;
    record_n.opcode       <= ~push_opcode;
  end

  assign record = ~record_n;

  always_comb begin
    evt_data                        = '0;
    evt_data[EVT_OPCODE_LSB +: 4]   = record.opcode;
    evt_data[EVT_PORT_LSB +: 2]     = record.port;
    evt_data[EVT_FETCH]             = record.fetch;
    evt_data[EVT_SOURCE_LSB +: 16]  = record.source;
    evt_data[EVT_TAG_LSB +: 16]     = record.tag;
    evt_data[EVT_ADDRESS_LSB +: 40] = {record.address_high, BANK, record.address_low};
  end

endmodule
