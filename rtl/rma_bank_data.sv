// ---------------------------------------------------------------------------
// rma_bank_data.sv : bank data SRAMs, write registers and ALU
// ---------------------------------------------------------------------------

module rma_bank_data (
  input  logic              clk_core,
  input  logic              scan_en,
  input  logic              rst_n,

  // Stage T read of one half
  input  logic [1:0]        t_read,
  input  logic [7:0]        t_row,

  // Stage D
  input  logic              d_write,
  input  logic              d_half,
  input  logic              d_word,
  input  logic              d_from_sram,
  input  logic [7:0]        d_select,
  input  logic [7:0]        d_row,
  input  logic [3:0]        opcode,
  input  logic [63:0]       operand,
  input  logic [63:0]       compare,
  output logic [63:0]       old_word,

  // Whole lines of the slow path
  input  logic              line_read,
  input  logic [7:0]        line_row,
  input  logic              load_sram,
  input  logic              keep_put,
  input  logic [31:0]       put_enable,
  input  logic              load_host,
  input  logic              load_fill,
  input  logic              load_put,
  input  logic              load_zero,
  input  logic [255:0]      put_data,
  input  logic [255:0]      host_read_data,

  // Write registers, one per SRAM; together they hold a line for the host
  output logic [255:0]      line,
  output logic [1:0]        wr_pending,
  output logic [1:0]        wr_live,
  output logic [1:0][7:0]   wr_row
);

  logic [1:0]         alu_load;
  logic [1:0][127:0]  read_data;
  logic [63:0]        new_word;
  logic [3:0]         replace;
  logic [3:0]         from_sram;
  logic [31:0]        byte_enable;
  logic               any_line_load;

  // -------------------------------------------------------------------------
  // SRAMs
  // -------------------------------------------------------------------------

  // A loaded write register is written to its SRAM in the next cycle, always
  for (genvar half = 0; half < 2; half++) begin : g_sram
    logic       enable;
    logic [7:0] address;

    assign enable  = wr_pending[half] || line_read || t_read[half];
    assign address = wr_pending[half] ? wr_row[half] : (line_read ? line_row : t_row);

    rma_sram_data u_sram (
      .clk        (clk_core),
      .enable     (enable),
      .write      (wr_pending[half]),
      .address    (address),
      .write_data (line[128 * half +: 128]),
      .read_data  (read_data[half])
    );
  end

  // -------------------------------------------------------------------------
  // ALU
  // -------------------------------------------------------------------------

  // Old word from the SRAM read of stage T or from the write register, which
  // holds the newest copy of its row. The selects are one-hot flops.
  always_comb begin
    old_word = '0;
    for (int index = 0; index < 4; index++) begin
      old_word = old_word | ({64{d_select[index]}} & read_data[index / 2][64 * (index % 2) +: 64])
                          | ({64{d_select[4 + index]}} & line[64 * index +: 64]);
    end
  end

  rma_bank_alu u_alu (
    .opcode    (opcode),
    .old_value (old_word),
    .operand   (operand),
    .compare   (compare),
    .new_value (new_word)
  );

  // -------------------------------------------------------------------------
  // Write registers
  // -------------------------------------------------------------------------

  // The ALU replaces its own word. The other word of the half is loaded from
  // the SRAM read, or kept where the register already holds that row.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      alu_load[half] = d_write && d_half == 1'(half);
    end
    for (int index = 0; index < 4; index++) begin
      replace[index]   = alu_load[index / 2] && d_word == 1'(index % 2);
      from_sram[index] = (alu_load[index / 2] && d_word != 1'(index % 2) && d_from_sram) || load_sram;
    end
  end

  // A write-back for a put leaves the put's own bytes in place
  assign any_line_load = load_host || load_put || load_zero;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      byte_enable[index] = replace[index / 8] || any_line_load
                           || (from_sram[index / 8] && !(keep_put && put_enable[index]));
    end
  end

  // With no select a byte loads zero, as before a read. Each byte holds the
  // complement: the kit's flops have an inverted output only, so the line
  // leaves them with no inverter.
  for (genvar index = 0; index < 32; index++) begin : g_byte
    logic       byte_clk;
    logic [7:0] next_byte;
    logic [7:0] value_n;

    rma_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (byte_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    assign next_byte = ({8{replace[index / 8]}} & new_word[8 * (index % 8) +: 8])
                     | ({8{from_sram[index / 8]}} & read_data[index / 16][8 * (index % 16) +: 8])
                     | ({8{load_host}} & host_read_data[8 * index +: 8])
                     | ({8{load_put}} & put_data[8 * index +: 8]);

    always_ff @(posedge byte_clk) begin
      value_n <= ~next_byte;
    end

    assign line[8 * index +: 8] = ~value_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wr_pending <= '0;
      wr_live    <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        wr_pending[half] <= alu_load[half] || load_fill;
        if (alu_load[half]) begin
          wr_live[half] <= 1'b1;
        end else if (load_sram || any_line_load) begin
          wr_live[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int half = 0; half < 2; half++) begin
      if (alu_load[half]) begin
        wr_row[half] <= d_row;
      end else if (load_fill) begin
        wr_row[half] <= line_row;
      end
    end
  end

endmodule
