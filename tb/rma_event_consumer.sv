// ---------------------------------------------------------------------------
// rma_event_consumer.sv : event queue partner of the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_event_consumer (
  input  logic         clk_core,
  input  logic         evt_phase,
  input  logic         rst_core_n,
  input  logic         rst_evt_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [127:0] evt_data
);

  // Knobs
  int ready_percent  = 100;
  bit hold           = 0;
  bit monitor_enable = 0;
  bit active         = 0;

  // Accepted records for the scoreboard
  logic [127:0] record_data [$];
  realtime      record_time [$];

  int     edge_count = 0;
  int     accepted   = 0;
  int     errors     = 0;
  string  error_text [$];

  bit           drive_ready    = 0;
  bit           last_waiting   = 0;
  logic [127:0] last_data      = '0;
  bit           reset_seen     = 0;
  int           quiet_edges    = 0;

  initial
    evt_ready = 0;

  function automatic void report(input string text);
    errors++;
    if (error_text.size() < 20)
      error_text.push_back($sformatf("%0t events: %s", $realtime, text));
  endfunction

  // A reset between two edges lifts the valid/ready rule
  always @(negedge rst_core_n)
    reset_seen = 1;
  always @(negedge rst_evt_n)
    reset_seen = 1;

  always @(posedge clk_core) begin
    if (evt_phase === 1'b1 && active) begin
      edge_count++;
      // A reset takes effect at a later edge, so the rule rests for a few
      if (reset_seen || !rst_evt_n || !rst_core_n)
        quiet_edges = 0;
      else if (quiet_edges < 8)
        quiet_edges++;
      if (monitor_enable && last_waiting && quiet_edges >= 4
          && (evt_valid !== 1'b1 || evt_data !== last_data))
        report($sformatf("record %h withdrawn or changed to %h/%b before it was accepted",
                         last_data, evt_data, evt_valid));
      if (evt_valid === 1'b1 && drive_ready) begin
        accepted++;
        record_data.push_back(evt_data);
        record_time.push_back($realtime);
      end
      last_waiting = evt_valid === 1'b1 && !drive_ready;
      last_data    = evt_data;
      reset_seen   = 0;
      drive_ready  = !hold && $urandom_range(99) < ready_percent;
    end
  end

  always @(negedge clk_core)
    evt_ready <= drive_ready;

endmodule
