// ---------------------------------------------------------------------------
// fakeram7_128x64.sv : simulation model of the 128x64 tag SRAM
// ---------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // An unknown enable, write or address loses the whole array, as in the
  // kit's other models. Read data is unknown after a cycle without a read,
  // so that a design which uses it late fails in a four-state simulation.
  always_ff @(posedge clk) begin
    if (^{ce_in, we_in, addr_in} === 1'bx && ce_in !== 1'b0) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
