// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, CHAIN_FLOPS, CHAIN_LOCKUPS and the level's name, written
  // by tests/scan_shift.sh from the scan reports
  `include "scan_chains.svh"

  localparam int COMPARED = 128;
  localparam int MARGIN   = 256;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_FLOPS[chain] > result) begin
        result = CHAIN_FLOPS[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + COMPARED + MARGIN;

  // ---------------------------------------------------------------------------
  // Design in shift
  // ---------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_PARTITION
  rma_port dut (
    .clk_core   (clk),
    .clk_port   (clk),
    .clk_ring   (clk),
    .rst_core_n (rst_n),
    .rst_port_n (rst_n),
    .rst_ring_n (rst_n),
    .port_phase (1'b1),
    .ring_id    (3'd1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  meaux_rma dut (
    .clk_core   (clk),
    .clk_ring   (clk),
    .rst_core_n (rst_n),
    .rst_port_n (rst_n),
    .rst_evt_n  (rst_n),
    .rst_ring_n (rst_n),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Bit i of a chain's stream enters at rising edge i. A chain of n flops
  // shows it at scan_out in the low phase before edge i + n, through the
  // lockup latch that ends the chain, inverted when n is odd.
  bit   stream  [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];

  initial begin
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stream[chain][cycle] = state[chain][0];
      end
    end
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 4) begin
        rst_n = 1'b1;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
      end
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    check();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  function automatic bit pattern_out(int chain, int delay, bit inverted);
    for (int index = 0; index < COMPARED; index++) begin
      if (sampled[chain][delay + index] !== (stream[chain][index] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string settled_value(int chain);
    logic value = sampled[chain][CYCLES - 1];
    for (int cycle = CYCLES - COMPARED; cycle < CYCLES; cycle++) begin
      if (sampled[chain][cycle] !== value) begin
        return "toggling";
      end
    end
    return $sformatf("stuck at %b", value);
  endfunction

  task automatic check();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  flops = CHAIN_FLOPS[chain];
      bit  inverted = flops % 2;
      int  found = -1;
      bit  found_inverted;
      string polarity = inverted ? "inverted" : "true";
      if (pattern_out(chain, flops, inverted)) begin
        $display("scan %s chain %0d: %0d flops, %0d lockup latches, %s, pattern out after %0d cycles", LEVEL, chain, flops, CHAIN_LOCKUPS[chain], polarity, flops);
        continue;
      end
      broken++;
      for (int delay = 0; delay + COMPARED <= CYCLES && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          if (pattern_out(chain, delay, flip)) begin
            found = delay;
            found_inverted = flip;
          end
        end
      end
      if (found >= 0) begin
        $display("scan %s chain %0d: BROKEN, expected %0d cycles %s, pattern out after %0d cycles %s", LEVEL, chain, flops, polarity, found, found_inverted ? "inverted" : "true");
      end else begin
        $display("scan %s chain %0d: BROKEN, expected %0d cycles %s, pattern never out, scan_out[%0d] %s", LEVEL, chain, flops, polarity, chain, settled_value(chain));
      end
    end
    if (broken == 0) begin
      $display("SCAN-SHIFT PASS: %s, %0d chains shifted a %0d-bit pattern in %0d cycles", LEVEL, CHAINS, COMPARED, CYCLES);
    end else begin
      $display("SCAN-SHIFT FAIL: %s, %0d of %0d chains broken", LEVEL, broken, CHAINS);
      $error("broken scan chains");
    end
  endtask

endmodule
