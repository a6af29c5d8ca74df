// ---------------------------------------------------------------------------
// rma_ring_master.sv : register ring master of the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_ring_master (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RING_DELAY = 10;

  bit monitor_enable = 0;
  bit relaxed        = 0;
  bit active         = 0;

  // Words to inject and words in flight
  logic [31:0] inject_word [$];
  int          inject_sequence [$];
  int          flight_edge [$];
  int          flight_sequence [$];

  // Returned words by sequence number
  logic [31:0] returned [int];
  bit          missing  [int];

  int    edge_count    = 0;
  int    next_sequence = 0;
  int    errors        = 0;
  string error_text [$];

  bit          drive_valid = 0;
  logic [31:0] drive_data  = '0;

  initial begin
    ring_in_valid = 0;
    ring_in_data  = '0;
  end

  function automatic void report(input string text);
    errors++;
    if (error_text.size() < 20)
      error_text.push_back($sformatf("%0t ring: %s", $realtime, text));
  endfunction

  function automatic int push_word(input logic [31:0] word);
    inject_word.push_back(word);
    inject_sequence.push_back(next_sequence);
    next_sequence++;
    return next_sequence - 1;
  endfunction

  // Words in flight at a ring reset are dropped
  function automatic void drop_flight();
    foreach (flight_sequence[i])
      missing[flight_sequence[i]] = 1;
    foreach (inject_sequence[i])
      missing[inject_sequence[i]] = 1;
    flight_edge.delete();
    flight_sequence.delete();
    inject_word.delete();
    inject_sequence.delete();
  endfunction

  always @(posedge clk_ring) begin : serve
    if (!active)
      disable serve;
    edge_count++;

    // Returned words
    if (ring_out_valid === 1'b1) begin
      if (flight_edge.size() > 0 && flight_edge[0] == edge_count) begin
        returned[flight_sequence[0]] = ring_out_data;
        void'(flight_edge.pop_front());
        void'(flight_sequence.pop_front());
      end else if (monitor_enable && !relaxed) begin
        report($sformatf("unexpected ring word %h", ring_out_data));
      end
    end else if (flight_edge.size() > 0 && flight_edge[0] == edge_count) begin
      if (monitor_enable && !relaxed)
        report("ring word not returned ten cycles after it entered");
      missing[flight_sequence[0]] = 1;
      void'(flight_edge.pop_front());
      void'(flight_sequence.pop_front());
    end
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1 && monitor_enable)
      report("ring_out_valid unknown");

    // Next word
    drive_valid = 0;
    drive_data  = $urandom;
    if (inject_word.size() > 0) begin
      drive_valid = 1;
      drive_data  = inject_word.pop_front();
      flight_edge.push_back(edge_count + 1 + RING_DELAY);
      flight_sequence.push_back(inject_sequence.pop_front());
    end
  end

  always @(negedge clk_ring) begin
    ring_in_valid <= drive_valid;
    ring_in_data  <= drive_data;
  end

endmodule
