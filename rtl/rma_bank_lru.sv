// ---------------------------------------------------------------------------
// rma_bank_lru.sv : replacement bit of each set
// ---------------------------------------------------------------------------

module rma_bank_lru (
  input  logic       clk_core,
  input  logic       scan_en,
  input  logic       update,
  input  logic [6:0] update_set,
  input  logic       update_way,
  input  logic [6:0] read_set,
  output logic       read_way
);

  // The bits stand in 16 groups of 8, each behind a clock gate. An update
  // reads its group, changes one bit and writes the group back, so a bit
  // needs no hold multiplexer. Updates come from stage D and reads from the
  // slow path, never in the same cycle, and they share the group read.
  logic [15:0][7:0] groups;
  logic [6:0]       address;
  logic [7:0]       row;
  logic [7:0]       new_row;

  assign address = update ? update_set : read_set;

  always_comb begin
    row = '0;
    for (int group = 0; group < 16; group++) begin
      row = row | ({8{address[6:3] == 4'(group)}} & groups[group]);
    end
    new_row = row;
    new_row[update_set[2:0]] = update_way;
  end

  assign read_way = row[address[2:0]];

  // No reset: a set's bit is read only once both ways are valid, and every
  // fill is followed by the hit of its replay, which writes the bit
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic       group_clk;
    logic [7:0] value;

    rma_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (update && update_set[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      value <= new_row;
    end

    assign groups[group] = value;
  end

endmodule
