// ---------------------------------------------------------------------------
// mutant_issue_pair.sv : issue logic against its mutant, data bank aside
// ---------------------------------------------------------------------------

// trigger rises where an output of the mutant's issue logic differs from the
// RTL's, except beat_bank in the cycle after a valid put header: that beat
// is the header's data beat.

module mutant_issue_pair (
  input  logic              clk_port,
  input  logic              rst_n,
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
  input  logic              response_valid,
  input  logic [2:0]        response_kind,
  input  logic [6:0]        response_entry,
  input  logic [1:0]        egress_released,
  input  logic [2:0]        credit_return,
  output logic              trigger
);

  logic [1:0]   pass_through;
  logic [15:0]  read_select [2];
  logic [15:0]  release_slots [2];
  logic [6:0]   discard_entry [2];
  logic [6:0]   count_entry [2];
  logic [1:0]   beat_valid;
  logic [1:0]   beat_bank [2];
  logic [1:0]   beat_last;
  logic [255:0] beat_data [2];
  logic         data_beat;

  rma_issue_gold u_gold (
    .clk_port (clk_port), .rst_n (rst_n), .arrival_valid (arrival_valid),
    .arrival_header (arrival_header), .arrival_flit (arrival_flit),
    .arrival_slot (arrival_slot), .arrival_put_slot (arrival_put_slot),
    .arrival_entry (arrival_entry), .discard_valid (discard_valid),
    .discard_slot (discard_slot), .buffer_empty (buffer_empty), .slot_source (slot_source),
    .pass_through (pass_through[0]), .read_select (read_select[0]), .read_data (read_data),
    .release_slots (release_slots[0]), .discard_entry (discard_entry[0]),
    .count_entry (count_entry[0]), .count (count), .response_valid (response_valid),
    .response_kind (response_kind), .response_entry (response_entry),
    .egress_released (egress_released), .credit_return (credit_return),
    .beat_valid (beat_valid[0]), .beat_bank (beat_bank[0]), .beat_last (beat_last[0]),
    .beat_data (beat_data[0])
  );

  rma_issue_gate u_gate (
    .clk_port (clk_port), .rst_n (rst_n), .arrival_valid (arrival_valid),
    .arrival_header (arrival_header), .arrival_flit (arrival_flit),
    .arrival_slot (arrival_slot), .arrival_put_slot (arrival_put_slot),
    .arrival_entry (arrival_entry), .discard_valid (discard_valid),
    .discard_slot (discard_slot), .buffer_empty (buffer_empty), .slot_source (slot_source),
    .pass_through (pass_through[1]), .read_select (read_select[1]), .read_data (read_data),
    .release_slots (release_slots[1]), .discard_entry (discard_entry[1]),
    .count_entry (count_entry[1]), .count (count), .response_valid (response_valid),
    .response_kind (response_kind), .response_entry (response_entry),
    .egress_released (egress_released), .credit_return (credit_return),
    .beat_valid (beat_valid[1]), .beat_bank (beat_bank[1]), .beat_last (beat_last[1]),
    .beat_data (beat_data[1])
  );

  always_ff @(posedge clk_port) begin
    data_beat <= beat_valid[0] & ~beat_last[0];
  end

  assign trigger = pass_through[0] != pass_through[1]
                 || read_select[0] != read_select[1]
                 || release_slots[0] != release_slots[1]
                 || discard_entry[0] != discard_entry[1]
                 || count_entry[0] != count_entry[1]
                 || beat_valid[0] != beat_valid[1]
                 || beat_last[0] != beat_last[1]
                 || beat_data[0] != beat_data[1]
                 || (!data_beat && beat_bank[0] != beat_bank[1]);

endmodule
