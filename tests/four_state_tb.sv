// ---------------------------------------------------------------------------
// four_state_tb.sv : unknown control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Run length
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM   = 0;
  localparam int RUN_CYCLES   = 400;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Core edges fall on multiples of 556 ps and ring edges on 250 ps plus
  // multiples of 5 ns, so the two never coincide, and neither meets a
  // sample taken 100 ps after a core falling edge.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.556 clk_core = ~clk_core;

  initial begin
    #0.25;
    forever #5 clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------------
  // Inputs at rest
  // ---------------------------------------------------------------------------

  logic rst_n = 1'b0;
  logic host_restart;
  logic host_restart_ack = 1'b0;

  // Host memory answers a restart one cycle later and keeps its
  // acknowledge low while no restart is requested.
  always @(posedge clk_core) begin
    host_restart_ack <= host_restart;
  end

  logic         host_req_valid;
  logic         host_req_write;
  logic [39:6]  host_req_addr;
  logic [63:0]  host_req_be;
  logic [511:0] host_req_data;
  logic         host_rsp_ready;
  logic [3:0]   net_in_credit;
  logic [3:0]   net_out_valid;
  logic [3:0]   net_link_up;
  logic [255:0] net_out_data [4];
  logic         evt_valid;
  logic [127:0] evt_data;
  logic         clk_port_phase;
  logic         clk_evt_phase;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  meaux_rma dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_n),
    .rst_port_n       (rst_n),
    .rst_evt_n        (rst_n),
    .rst_ring_n       (rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (1'b1),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_be      (host_req_be),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (1'b0),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (512'b0),
    .host_restart     (host_restart),
    .host_restart_ack (host_restart_ack),
    .net0_in_valid    (1'b0),
    .net0_in_data     (256'b0),
    .net0_in_credit   (net_in_credit[0]),
    .net0_out_valid   (net_out_valid[0]),
    .net0_out_data    (net_out_data[0]),
    .net0_out_credit  (1'b0),
    .net0_link_up     (net_link_up[0]),
    .net0_peer_up     (1'b1),
    .net1_in_valid    (1'b0),
    .net1_in_data     (256'b0),
    .net1_in_credit   (net_in_credit[1]),
    .net1_out_valid   (net_out_valid[1]),
    .net1_out_data    (net_out_data[1]),
    .net1_out_credit  (1'b0),
    .net1_link_up     (net_link_up[1]),
    .net1_peer_up     (1'b1),
    .net2_in_valid    (1'b0),
    .net2_in_data     (256'b0),
    .net2_in_credit   (net_in_credit[2]),
    .net2_out_valid   (net_out_valid[2]),
    .net2_out_data    (net_out_data[2]),
    .net2_out_credit  (1'b0),
    .net2_link_up     (net_link_up[2]),
    .net2_peer_up     (1'b1),
    .net3_in_valid    (1'b0),
    .net3_in_data     (256'b0),
    .net3_in_credit   (net_in_credit[3]),
    .net3_out_valid   (net_out_valid[3]),
    .net3_out_data    (net_out_data[3]),
    .net3_out_credit  (1'b0),
    .net3_link_up     (net_link_up[3]),
    .net3_peer_up     (1'b1),
    .evt_valid        (evt_valid),
    .evt_ready        (1'b1),
    .evt_data         (evt_data),
    .clk_port_phase   (clk_port_phase),
    .clk_evt_phase    (clk_evt_phase),
    .ring_in_valid    (1'b0),
    .ring_in_data     (32'b0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'b0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 19;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {host_req_valid, host_rsp_ready, host_restart,
                    net_in_credit, net_out_valid, net_link_up,
                    evt_valid, clk_port_phase, clk_evt_phase, ring_out_valid};

  initial begin
    control_name[18] = "host_req_valid";
    control_name[17] = "host_rsp_ready";
    control_name[16] = "host_restart";
    for (int port = 0; port < 4; port++) begin
      control_name[12 + port] = $sformatf("net%0d_in_credit", port);
      control_name[8 + port] = $sformatf("net%0d_out_valid", port);
      control_name[4 + port] = $sformatf("net%0d_link_up", port);
    end
    control_name[3] = "evt_valid";
    control_name[2] = "clk_port_phase";
    control_name[1] = "clk_evt_phase";
    control_name[0] = "ring_out_valid";
  end

  // ---------------------------------------------------------------------------
  // Reset, run and check
  // ---------------------------------------------------------------------------

  int          cycle = 0;
  int          failures = 0;
  logic        released = 1'b0;
  logic [CONTROLS-1:0] seen_high = '0;
  logic [CONTROLS-1:0] reported = '0;

  always @(negedge clk_core) begin
    #0.1;
    if (released && cycle >= CHECK_FROM) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index]) && !reported[index]) begin
          $display("four-state: %s is %b at cycle %0d after reset release", control_name[index], control[index], cycle);
          reported[index] = 1'b1;
          failures++;
        end
        if (control[index] === 1'b1) begin
          seen_high[index] = 1'b1;
        end
      end
    end
    if (released) begin
      cycle++;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
    released = 1'b1;
    wait (cycle == RUN_CYCLES);
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("four-state: %s %s", control_name[index], reported[index] ? "unknown" : (seen_high[index] ? "known, was high" : "known, stayed low"));
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d control outputs known from cycle %0d to %0d after reset release", CONTROLS, CHECK_FROM, RUN_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown after reset release", failures, CONTROLS);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
