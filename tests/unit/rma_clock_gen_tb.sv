// ---------------------------------------------------------------------------
// rma_clock_gen_tb.sv : divided clocks and phase pins testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_clock_gen_tb;

  // ---------------------------------------------------------------------------
  // Top level with its other inputs at rest
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic scan_mode = 1'b0;
  logic clk_port_phase;
  logic clk_evt_phase;
  int   errors = 0;
  int   checked = 0;
  logic started = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  meaux_rma dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_port_n       (1'b0),
    .rst_evt_n        (1'b0),
    .rst_ring_n       (1'b0),
    .host_req_valid   (),
    .host_req_ready   (1'b0),
    .host_req_write   (),
    .host_req_addr    (),
    .host_req_be      (),
    .host_req_data    (),
    .host_rsp_valid   (1'b0),
    .host_rsp_ready   (),
    .host_rsp_data    ('0),
    .host_restart     (),
    .host_restart_ack (1'b0),
    .net0_in_valid    (1'b0),
    .net0_in_data     ('0),
    .net0_in_credit   (),
    .net0_out_valid   (),
    .net0_out_data    (),
    .net0_out_credit  (1'b0),
    .net0_link_up     (),
    .net0_peer_up     (1'b0),
    .net1_in_valid    (1'b0),
    .net1_in_data     ('0),
    .net1_in_credit   (),
    .net1_out_valid   (),
    .net1_out_data    (),
    .net1_out_credit  (1'b0),
    .net1_link_up     (),
    .net1_peer_up     (1'b0),
    .net2_in_valid    (1'b0),
    .net2_in_data     ('0),
    .net2_in_credit   (),
    .net2_out_valid   (),
    .net2_out_data    (),
    .net2_out_credit  (1'b0),
    .net2_link_up     (),
    .net2_peer_up     (1'b0),
    .net3_in_valid    (1'b0),
    .net3_in_data     ('0),
    .net3_in_credit   (),
    .net3_out_valid   (),
    .net3_out_data    (),
    .net3_out_credit  (1'b0),
    .net3_link_up     (),
    .net3_peer_up     (1'b0),
    .evt_valid        (),
    .evt_ready        (1'b0),
    .evt_data         (),
    .clk_port_phase   (clk_port_phase),
    .clk_evt_phase    (clk_evt_phase),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (scan_mode),
    .scan_mode        (scan_mode),
    .scan_in          ('0),
    .scan_out         ()
  );

  // ---------------------------------------------------------------------------
  // Edge checks
  // ---------------------------------------------------------------------------

  // Each phase, internal and at the pins, is high exactly in the clk_core
  // cycles that end on a rising edge of its divided clock.
  logic port_before;
  logic evt_before;
  logic port_rises;
  logic evt_rises;
  int   port_edges = 0;
  int   evt_edges = 0;

  always @(posedge clk_core) begin
    logic internal_port;
    logic internal_evt;
    logic pin_port;
    logic pin_evt;
    port_before = dut.clk_port;
    evt_before = dut.clk_evt;
    internal_port = dut.port_phase;
    internal_evt = dut.evt_phase;
    pin_port = clk_port_phase;
    pin_evt = clk_evt_phase;
    #0.2;
    port_rises = !port_before && dut.clk_port;
    evt_rises = !evt_before && dut.clk_evt;
    if (scan_mode) begin
      port_rises = 1'b1;
      evt_rises = 1'b1;
    end
    if (started && dut.rst_core_sync_n) begin
      checked++;
      if (internal_port !== port_rises || pin_port !== port_rises) begin
        $error("port phase %b, pin %b, clk_port rising %b", internal_port, pin_port, port_rises);
        errors++;
      end
      if (internal_evt !== evt_rises || pin_evt !== evt_rises) begin
        $error("evt phase %b, pin %b, clk_evt rising %b", internal_evt, pin_evt, evt_rises);
        errors++;
      end
      if (evt_rises && !port_rises) begin
        $error("clk_evt rises without clk_port");
        errors++;
      end
      port_edges = port_edges + int'(port_rises);
      evt_edges = evt_edges + int'(evt_rises);
    end
  end

  // The partition branch follows clk_core in both modes
  always @(clk_core) begin
    #0.05;
    if (started && dut.clk_core_partition !== clk_core) begin
      $error("clk_core_partition does not follow clk_core");
      errors++;
    end
  end

  // Core reset stops the divided clocks and clears the pins at once
  always @(negedge rst_core_n) begin
    #0.01;
    if (started && !scan_mode && (dut.clk_port !== 1'b0 || dut.clk_evt !== 1'b0 || clk_port_phase !== 1'b0 || clk_evt_phase !== 1'b0)) begin
      $error("core reset left a divided clock or phase pin high");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic run(logic shift, int cycles, real reset_offset);
    scan_mode = shift;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    port_edges = 0;
    evt_edges = 0;
    repeat (cycles) @(posedge clk_core);
    #(reset_offset);
    rst_core_n = 1'b0;
    if (!shift && (port_edges < cycles / 2 - 3 || evt_edges < cycles / 4 - 3)) begin
      $error("%0d clk_port and %0d clk_evt edges in %0d cycles", port_edges, evt_edges, cycles);
      errors++;
    end
  endtask

  initial begin : watchdog
    #20000;
    $error("watchdog expired");
    $finish;
  end

  initial begin
    // The first reset falls once the synchronizer has left its random start,
    // so that the asynchronous resets see an edge
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b0;
    started = 1'b1;

    // Resets at every divider state, asserted in both clock phases
    for (int i = 0; i < 8; i++) begin
      run(1'b0, 40 + i, i % 2 == 0 ? 0.3 : 0.7);
    end
    run(1'b1, 30, 0.3);
    run(1'b0, 41, 0.3);
    if (errors == 0 && checked > 300) begin
      $display("%0d cycles checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d cycles checked", errors, checked);
    end
    $finish;
  end

endmodule
