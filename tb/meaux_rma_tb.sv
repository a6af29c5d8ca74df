// ---------------------------------------------------------------------------
// meaux_rma_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`define ON_PARTNER(PORT, ACTION) \
  case (PORT) \
    0:       u_net0.ACTION; \
    1:       u_net1.ACTION; \
    2:       u_net2.ACTION; \
    default: u_net3.ACTION; \
  endcase

module meaux_rma_tb;

  import rma_pkg::*;
  import rma_ref_model_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  real  core_period   = 1.111;
  real  ring_period   = 10.0;
  real  core_high     = 0.556;
  bit   core_clock_on = 1;
  logic clk_core      = 0;
  logic clk_ring      = 0;
  logic rst_core_n    = 1;
  logic rst_port_n    = 1;
  logic rst_evt_n     = 1;
  logic rst_ring_n    = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #0.3;
    forever begin
      if (core_clock_on)
        clk_core = 1;
      #(core_high);
      clk_core = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    #0.7;
    forever begin
      clk_ring = 1;
      #(ring_period / 2);
      clk_ring = 0;
      #(ring_period / 2);
    end
  end

  // =========================================================================
  // Unit under test
  // =========================================================================

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [39:6]  host_req_addr;
  logic [63:0]  host_req_be;
  logic [511:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [511:0] host_rsp_data;
  logic         host_restart;
  logic         host_restart_ack;

  logic         net0_in_valid;
  logic [255:0] net0_in_data;
  logic         net0_in_credit;
  logic         net0_out_valid;
  logic [255:0] net0_out_data;
  logic         net0_out_credit;
  logic         net0_link_up;
  logic         net0_peer_up;
  logic         net1_in_valid;
  logic [255:0] net1_in_data;
  logic         net1_in_credit;
  logic         net1_out_valid;
  logic [255:0] net1_out_data;
  logic         net1_out_credit;
  logic         net1_link_up;
  logic         net1_peer_up;
  logic         net2_in_valid;
  logic [255:0] net2_in_data;
  logic         net2_in_credit;
  logic         net2_out_valid;
  logic [255:0] net2_out_data;
  logic         net2_out_credit;
  logic         net2_link_up;
  logic         net2_peer_up;
  logic         net3_in_valid;
  logic [255:0] net3_in_data;
  logic         net3_in_credit;
  logic         net3_out_valid;
  logic [255:0] net3_out_data;
  logic         net3_out_credit;
  logic         net3_link_up;
  logic         net3_peer_up;

  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;
  logic         clk_port_phase;
  logic         clk_evt_phase;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  meaux_rma dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_port_n       (rst_port_n),
    .rst_evt_n        (rst_evt_n),
    .rst_ring_n       (rst_ring_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_be      (host_req_be),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (host_rsp_data),
    .host_restart     (host_restart),
    .host_restart_ack (host_restart_ack),
    .net0_in_valid    (net0_in_valid),
    .net0_in_data     (net0_in_data),
    .net0_in_credit   (net0_in_credit),
    .net0_out_valid   (net0_out_valid),
    .net0_out_data    (net0_out_data),
    .net0_out_credit  (net0_out_credit),
    .net0_link_up     (net0_link_up),
    .net0_peer_up     (net0_peer_up),
    .net1_in_valid    (net1_in_valid),
    .net1_in_data     (net1_in_data),
    .net1_in_credit   (net1_in_credit),
    .net1_out_valid   (net1_out_valid),
    .net1_out_data    (net1_out_data),
    .net1_out_credit  (net1_out_credit),
    .net1_link_up     (net1_link_up),
    .net1_peer_up     (net1_peer_up),
    .net2_in_valid    (net2_in_valid),
    .net2_in_data     (net2_in_data),
    .net2_in_credit   (net2_in_credit),
    .net2_out_valid   (net2_out_valid),
    .net2_out_data    (net2_out_data),
    .net2_out_credit  (net2_out_credit),
    .net2_link_up     (net2_link_up),
    .net2_peer_up     (net2_peer_up),
    .net3_in_valid    (net3_in_valid),
    .net3_in_data     (net3_in_data),
    .net3_in_credit   (net3_in_credit),
    .net3_out_valid   (net3_out_valid),
    .net3_out_data    (net3_out_data),
    .net3_out_credit  (net3_out_credit),
    .net3_link_up     (net3_link_up),
    .net3_peer_up     (net3_peer_up),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data),
    .clk_port_phase   (clk_port_phase),
    .clk_evt_phase    (clk_evt_phase),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Partners
  // =========================================================================

  rma_host_memory u_host (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_be      (host_req_be),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (host_rsp_data),
    .host_restart     (host_restart),
    .host_restart_ack (host_restart_ack)
  );

  rma_transport_partner u_net0 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (net0_in_valid),
    .in_data    (net0_in_data),
    .in_credit  (net0_in_credit),
    .out_valid  (net0_out_valid),
    .out_data   (net0_out_data),
    .out_credit (net0_out_credit),
    .link_up    (net0_link_up),
    .peer_up    (net0_peer_up)
  );

  rma_transport_partner u_net1 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (net1_in_valid),
    .in_data    (net1_in_data),
    .in_credit  (net1_in_credit),
    .out_valid  (net1_out_valid),
    .out_data   (net1_out_data),
    .out_credit (net1_out_credit),
    .link_up    (net1_link_up),
    .peer_up    (net1_peer_up)
  );

  rma_transport_partner u_net2 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (net2_in_valid),
    .in_data    (net2_in_data),
    .in_credit  (net2_in_credit),
    .out_valid  (net2_out_valid),
    .out_data   (net2_out_data),
    .out_credit (net2_out_credit),
    .link_up    (net2_link_up),
    .peer_up    (net2_peer_up)
  );

  rma_transport_partner u_net3 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (net3_in_valid),
    .in_data    (net3_in_data),
    .in_credit  (net3_in_credit),
    .out_valid  (net3_out_valid),
    .out_data   (net3_out_data),
    .out_credit (net3_out_credit),
    .link_up    (net3_link_up),
    .peer_up    (net3_peer_up)
  );

  rma_event_consumer u_events (
    .clk_core   (clk_core),
    .evt_phase  (clk_evt_phase),
    .rst_core_n (rst_core_n),
    .rst_evt_n  (rst_evt_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data)
  );

  rma_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  localparam int REGION_PRIVATE = 1;
  localparam int REGION_SHARED  = 2;
  localparam int REGION_FRESH   = 3;
  localparam int REGION_FLAG    = 4;
  localparam int REGION_SCRATCH = 5;
  localparam int REGION_DIRECT  = 6;
  localparam int REGION_ZERO    = 0;
  localparam int REGION_COMPARE = 11;
  localparam int REGION_LRU     = 12;
  localparam int REGION_LINES   = 13;

  rma_ref_model model;

  string   test_name      = "basic";
  bit      verbose        = 0;
  int      seed           = 1;
  longint  watchdog_ns    = 400000;
  bit      monitors_on    = 0;
  bit      brought_up     = 0;
  bit      phase_check_on = 1;
  int      bench_errors   = 0;
  int      error_limit    = 30;
  string   bench_text [$];
  longint  core_cycle     = 0;

  // Partner mirrors, refreshed at every falling edge
  bit      link_state   [4] = '{0, 0, 0, 0};
  int      down_count   [4] = '{0, 0, 0, 0};
  int      port_edges   [4] = '{0, 0, 0, 0};
  int      port_sent    [4] = '{0, 0, 0, 0};
  bit      port_window  [4] = '{0, 0, 0, 0};
  realtime port_release_time = 0;

  // Counts since the last core reset
  int      core_resets        = 0;
  int      records_accepted   = 0;
  int      host_base          = 0;
  int      write_count [bit [34:0]];

  // Host writes in order of acceptance
  logic [33:0]  write_log_block [$];
  logic [63:0]  write_log_enable [$];
  logic [511:0] write_log_data [$];

  // Address allocation
  int      fresh_next   = 0;
  int      line_next [4] = '{0, 0, 0, 0};
  int      flag_next    = 0;
  bit      source_used [int];

  // Traffic knobs
  int      gen_sources            = 4;
  int      gen_blocks             = 16;
  int      gen_set_span           = 8;
  int      gen_get_percent        = 10;
  int      gen_put_percent        = 10;
  int      gen_discard_percent    = 2;
  int      gen_shared_percent     = 4;
  int      gen_flag_percent       = 3;
  int      gen_fetch_percent      = 60;
  int      gen_completion_percent = 20;
  int      gen_fence_percent      = 3;
  bit      gen_fresh              = 0;
  int      gen_queue_limit        = 6;
  bit      gen_stop               = 0;
  int      traffic_running        = 0;
  bit [36:0] shared_words [$];
  int      steps_running          = 0;

  // Puts that a port reset may drop whole
  bit [34:0]    either_block [$];
  logic [255:0] either_before [$];
  logic [255:0] either_after [$];

  // Figures
  int      figure_latency    = -1;
  int      figure_acceptance = -1;
  int      figure_atomics    = -1;

  // =========================================================================
  // Errors and the end of a run
  // =========================================================================

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_text.size() < 40)
      bench_text.push_back($sformatf("%0t bench: %s", $realtime, text));
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors + u_host.errors + u_net0.errors + u_net1.errors
         + u_net2.errors + u_net3.errors + u_events.errors + u_ring.errors;
  endfunction

  function automatic void print_errors();
    foreach (bench_text[i])       $display("ERROR %s", bench_text[i]);
    foreach (model.error_text[i]) $display("ERROR %s", model.error_text[i]);
    foreach (u_host.error_text[i]) $display("ERROR %s", u_host.error_text[i]);
    foreach (u_net0.error_text[i]) $display("ERROR port 0 %s", u_net0.error_text[i]);
    foreach (u_net1.error_text[i]) $display("ERROR port 1 %s", u_net1.error_text[i]);
    foreach (u_net2.error_text[i]) $display("ERROR port 2 %s", u_net2.error_text[i]);
    foreach (u_net3.error_text[i]) $display("ERROR port 3 %s", u_net3.error_text[i]);
    foreach (u_events.error_text[i]) $display("ERROR %s", u_events.error_text[i]);
    foreach (u_ring.error_text[i]) $display("ERROR %s", u_ring.error_text[i]);
  endfunction

  function automatic void print_state();
    $display("state: port links %b, ingress credits %0d %0d %0d %0d, egress credits %0d %0d %0d %0d, queued %0d %0d %0d %0d",
             {u_net3.link_is_up, u_net2.link_is_up, u_net1.link_is_up, u_net0.link_is_up},
             u_net0.ingress_credits, u_net1.ingress_credits, u_net2.ingress_credits,
             u_net3.ingress_credits, u_net0.egress_granted - u_net0.egress_received,
             u_net1.egress_granted - u_net1.egress_received,
             u_net2.egress_granted - u_net2.egress_received,
             u_net3.egress_granted - u_net3.egress_received, partner_queue(0), partner_queue(1),
             partner_queue(2), partner_queue(3));
    $display("state: host valid %b ready %b restart %b, %0d reads owed, events valid %b ready %b",
             host_req_valid, host_req_ready, host_restart, u_host.owed_due.size(), evt_valid,
             evt_ready);
  endfunction

  task automatic finish_run(input bit completed);
    int errors;
    errors = total_errors();
    print_errors();
    if (errors > 0 || !completed)
      print_state();
    $display("%s: %0d core cycles, %0d requests, %0d records, %0d host requests",
             test_name, core_cycle, model.request.size(), model.records, u_host.accepted);
    $display("%s: %0d fenced puts, %0d shared words in order and %0d words checked in host memory",
             test_name, model.fence_checks, model.chain_checks, model.word_checks);
    if (errors == 0 && completed) begin
      if (figure_latency >= 0)
        $display("FIGURE fetch_hit_port_cycles %0d", figure_latency);
      if (figure_acceptance >= 0)
        $display("FIGURE requests_per_1000_port_cycles %0d", figure_acceptance);
      if (figure_atomics >= 0)
        $display("FIGURE atomics_per_1000_core_cycles %0d", figure_atomics);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors%s", test_name, errors,
               completed ? "" : ", the run stopped early");
    end
    $finish;
  endtask

  task automatic fatal(input string text);
    fail(text);
    finish_run(0);
  endtask

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fatal($sformatf("watchdog: %s did not finish in %0d ns", test_name, watchdog_ns));
  end

  // =========================================================================
  // Scoreboard: partner logs into the model, in order of arrival
  // =========================================================================

  function automatic void drain_port(input int port, ref int sent_id [$], ref int sent_edge [$],
                                     ref int dropped_id [$], ref logic [255:0] receive_data [$],
                                     ref int receive_edge [$], ref bit receive_discard [$],
                                     input bit link, input int downs, input bit down_by_port,
                                     input realtime up_time, input int edges, input int sent);
    int id;
    int previous_downs;
    previous_downs   = down_count[port];
    link_state[port] = link;
    down_count[port] = downs;
    port_edges[port] = edges;
    port_sent[port]  = sent;
    if (port_window[port] && link && up_time > port_release_time && rst_port_n)
      port_window[port] = 0;
    while (sent_id.size() > 0) begin
      id = sent_id.pop_front();
      if (verbose)
        $display("%t port %0d sent   %h", $realtime, port, model.header(id));
      model.on_sent(id, sent_edge.pop_front());
      if (port_window[port])
        model.mark_uncertain(id, downs);
    end
    while (dropped_id.size() > 0)
      model.mark_lost(dropped_id.pop_front());
    while (receive_data.size() > 0) begin
      if (verbose)
        $display("%t port %0d egress %h%s", $realtime, port, receive_data[0],
                 receive_discard[0] ? " discarded" : "");
      model.on_egress(port, receive_data.pop_front(), receive_edge.pop_front(),
                      receive_discard.pop_front(), downs);
    end
    if (downs != previous_downs)
      model.on_link_down(port, down_by_port);
  endfunction

  function automatic void drain_host();
    logic [33:0]  address;
    logic [63:0]  be;
    logic [511:0] block;
    bit           upper;
    while (u_host.write_addr.size() > 0) begin
      address = u_host.write_addr.pop_front();
      be      = u_host.write_be.pop_front();
      write_log_block.push_back(address);
      write_log_enable.push_back(be);
      write_log_data.push_back(u_host.write_data.pop_front());
      upper = be[63:32] != 0;
      block = u_host.read_block(address);
      if (write_count.exists({address, upper}))
        write_count[{address, upper}]++;
      else
        write_count[{address, upper}] = 1;
      if (verbose)
        $display("%t host write %h be %h", $realtime, {address, 6'd0}, be);
      model.on_host_write(address, be, block[256*upper +: 256]);
    end
    while (u_host.read_addr.size() > 0) begin
      if (verbose)
        $display("%t host read  %h be %h", $realtime, {u_host.read_addr[0], 6'd0},
                 u_host.read_be[0]);
      model.on_host_read(u_host.read_addr.pop_front(), u_host.read_be.pop_front());
    end
  endfunction

  function automatic void drain_events();
    while (u_events.record_data.size() > 0) begin
      if (verbose)
        $display("%t record %h", $realtime, u_events.record_data[0]);
      model.on_record(u_events.record_data.pop_front());
      void'(u_events.record_time.pop_front());
      records_accepted++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (model != null) begin
      drain_host();
      drain_port(0, u_net0.sent_id, u_net0.sent_edge, u_net0.dropped_id, u_net0.receive_data,
                 u_net0.receive_edge, u_net0.receive_discard, u_net0.link_is_up,
                 u_net0.link_down_count, u_net0.down_by_port, u_net0.link_up_time,
                 u_net0.edge_count, u_net0.flits_sent);
      drain_port(1, u_net1.sent_id, u_net1.sent_edge, u_net1.dropped_id, u_net1.receive_data,
                 u_net1.receive_edge, u_net1.receive_discard, u_net1.link_is_up,
                 u_net1.link_down_count, u_net1.down_by_port, u_net1.link_up_time,
                 u_net1.edge_count, u_net1.flits_sent);
      drain_port(2, u_net2.sent_id, u_net2.sent_edge, u_net2.dropped_id, u_net2.receive_data,
                 u_net2.receive_edge, u_net2.receive_discard, u_net2.link_is_up,
                 u_net2.link_down_count, u_net2.down_by_port, u_net2.link_up_time,
                 u_net2.edge_count, u_net2.flits_sent);
      drain_port(3, u_net3.sent_id, u_net3.sent_edge, u_net3.dropped_id, u_net3.receive_data,
                 u_net3.receive_edge, u_net3.receive_discard, u_net3.link_is_up,
                 u_net3.link_down_count, u_net3.down_by_port, u_net3.link_up_time,
                 u_net3.edge_count, u_net3.flits_sent);
      drain_events();
      if (total_errors() >= error_limit)
        fatal("error limit reached");
    end
  end

  // =========================================================================
  // Output rules
  // =========================================================================

  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  bit  port_started    = 0;
  bit  last_port_phase = 0;
  bit  evt_started     = 0;
  int  evt_position    = 0;
  bit  last_restart    = 0;
  int  restart_edges   = 0;
  int  port_low_edges  = 0;
  int  port_assert_edges = 100;
  int  evt_low_edges   = 0;
  int  ring_low_edges  = 0;
  int  core_reset_mark [4] = '{0, 0, 0, 0};
  bit  last_link       [4] = '{0, 0, 0, 0};
  int  peer_recent     [4] = '{100, 100, 100, 100};

  function automatic logic [3:0] link_pins();
    return {net3_link_up, net2_link_up, net1_link_up, net0_link_up};
  endfunction

  function automatic logic [3:0] peer_pins();
    return {net3_peer_up, net2_peer_up, net1_peer_up, net0_peer_up};
  endfunction

  function automatic void check_core_reset_outputs();
    if (host_req_valid !== 1'b0) fail("host_req_valid not low in core reset");
    if (host_rsp_ready !== 1'b0) fail("host_rsp_ready not low in core reset");
    if (host_restart !== 1'b1)   fail("host_restart not high in core reset");
    if (evt_valid !== 1'b0)      fail("evt_valid not low in core reset");
    if (clk_port_phase !== scan_mode) fail("clk_port_phase not equal to scan_mode in core reset");
    if (clk_evt_phase !== scan_mode)  fail("clk_evt_phase not equal to scan_mode in core reset");
    if ({net3_in_credit, net2_in_credit, net1_in_credit, net0_in_credit} !== 4'b0)
      fail("in_credit not low in core reset");
    if ({net3_out_valid, net2_out_valid, net1_out_valid, net0_out_valid} !== 4'b0)
      fail("out_valid not low in core reset");
    if (link_pins() !== 4'b0)
      fail("link_up not low in core reset");
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown({host_req_valid, host_rsp_ready, host_restart, evt_valid, clk_port_phase,
                    clk_evt_phase, link_pins(), net3_in_credit, net2_in_credit, net1_in_credit,
                    net0_in_credit, net3_out_valid, net2_out_valid, net1_out_valid,
                    net0_out_valid}))
      fail("control output unknown after reset");
    if (host_req_valid === 1'b1
        && $isunknown({host_req_write, host_req_addr, host_req_be, host_req_data}))
      fail("host request with unknown contents");
    if (evt_valid === 1'b1 && $isunknown(evt_data))
      fail("completion record with unknown contents");
    if ((net0_out_valid === 1'b1 && $isunknown(net0_out_data))
        || (net1_out_valid === 1'b1 && $isunknown(net1_out_data))
        || (net2_out_valid === 1'b1 && $isunknown(net2_out_data))
        || (net3_out_valid === 1'b1 && $isunknown(net3_out_data)))
      fail("response flit with unknown contents");
  endfunction

  // Outputs go low at once when the core reset is asserted
  always @(negedge rst_core_n) begin
    #0.02;
    if (monitors_on)
      check_core_reset_outputs();
  end

  always @(posedge clk_core) begin
    logic [3:0] links;
    logic [3:0] peers;
    bit         allowed;

    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      port_started    = 0;
      evt_started     = 0;
      if (monitors_on)
        check_core_reset_outputs();
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (monitors_on && rst_core_n === 1'b1) begin
      check_known_outputs();

      // Divided clock phases
      if (phase_check_on && scan_mode) begin
        if (clk_port_phase !== 1'b1 || clk_evt_phase !== 1'b1)
          fail("phase outputs not high in scan mode");
      end else if (phase_check_on) begin
        if (!port_started) begin
          if (clk_port_phase === 1'b1)
            port_started = 1;
          else if (core_high_edges == 16)
            fail("clk_port_phase did not start after the core reset");
        end else if (clk_port_phase === last_port_phase) begin
          fail("clk_port_phase is not high in every second core cycle");
        end
        if (!evt_started) begin
          if (clk_evt_phase === 1'b1) begin
            evt_started  = 1;
            evt_position = 0;
          end else if (core_high_edges == 16) begin
            fail("clk_evt_phase did not start after the core reset");
          end
        end else begin
          evt_position = (evt_position + 1) % 4;
          if (clk_evt_phase !== (evt_position == 0)) begin
            fail("clk_evt_phase is not high in every fourth core cycle");
            evt_started = 0;
          end
        end
      end

      // Restart handshake
      if (host_restart === 1'b1 && !last_restart && core_high_edges > 1)
        fail("host_restart rose without a core reset");
      restart_edges = host_restart === 1'b1 ? restart_edges + 1 : 0;
      if (restart_edges == 3000)
        fail("host_restart stays high");
    end
    last_port_phase = clk_port_phase === 1'b1;
    last_restart    = host_restart === 1'b1 || rst_core_n !== 1'b1;

    // Port side, at clk_port edges
    if (clk_port_phase === 1'b1) begin
      links = link_pins();
      peers = peer_pins();
      if (rst_port_n !== 1'b1)
        port_low_edges++;
      else
        port_low_edges = 0;
      if (port_assert_edges < 100)
        port_assert_edges++;
      if (monitors_on && port_low_edges >= 5) begin
        if (links !== 4'b0)
          fail("link_up high four clk_port cycles into the port reset");
        if ({net3_in_credit, net2_in_credit, net1_in_credit, net0_in_credit} !== 4'b0)
          fail("in_credit high four clk_port cycles into the port reset");
        if ({net3_out_valid, net2_out_valid, net1_out_valid, net0_out_valid} !== 4'b0)
          fail("out_valid high four clk_port cycles into the port reset");
      end
      for (int p = 0; p < 4; p++) begin
        if (peers[p] !== 1'b1)
          peer_recent[p] = 0;
        else if (peer_recent[p] < 100)
          peer_recent[p]++;
        if (last_link[p] && links[p] !== 1'b1 && monitors_on) begin
          allowed = rst_port_n !== 1'b1 || port_assert_edges < 8 || peer_recent[p] < 8
                    || core_reset_mark[p] != core_resets;
          if (!allowed)
            fail($sformatf("net%0d_link_up fell without a reset", p));
        end
        last_link[p]       = links[p] === 1'b1;
        core_reset_mark[p] = core_resets;
      end
    end

    // Event side, at clk_evt edges
    if (clk_evt_phase === 1'b1) begin
      evt_low_edges = rst_evt_n !== 1'b1 ? evt_low_edges + 1 : 0;
      if (monitors_on && evt_low_edges >= 3 && evt_valid !== 1'b0)
        fail("evt_valid high in the event reset");
    end
  end

  always @(negedge rst_port_n)
    port_assert_edges = 0;

  // =========================================================================
  // Phase outputs after a core reset
  // =========================================================================

  // The exact phase check of phase_race and reset_order reads the design's
  // synchronizers and divided clocks, so it runs from a second top,
  // tests/reset_race_probe.sv. That module reads the settings below and
  // counts each core release that it judged in phase_checks.
  localparam int SYNC_TOGETHER  = 0;
  localparam int SYNC_CORE_LATE = 1;
  localparam int SYNC_GEN_LATE  = 2;

  bit    phase_exact_on = 0;
  bit    phase_trace    = 0;
  int    sync_late      = SYNC_TOGETHER;
  string phase_label    = "";
  int    phase_checks   = 0;

  // Record counts by ring edge, for snapshots read during traffic
  int record_history [64];
  int ring_edges = 0;

  initial
    foreach (record_history[i])
      record_history[i] = 0;

  always @(posedge clk_ring) begin
    ring_edges++;
    record_history[ring_edges % 64] = records_accepted;
    ring_low_edges = rst_ring_n !== 1'b1 ? ring_low_edges + 1 : 0;
    if (monitors_on && ring_low_edges >= 3 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high in the ring reset");
  end

  // =========================================================================
  // Partner access
  // =========================================================================

  function automatic int partner_queue(input int port);
    case (port)
      0:       return u_net0.send_id.size() + int'(u_net0.put_open);
      1:       return u_net1.send_id.size() + int'(u_net1.put_open);
      2:       return u_net2.send_id.size() + int'(u_net2.put_open);
      default: return u_net3.send_id.size() + int'(u_net3.put_open);
    endcase
  endfunction

  function automatic int egress_held(input int port);
    case (port)
      0:       return u_net0.egress_granted - u_net0.egress_received;
      1:       return u_net1.egress_granted - u_net1.egress_received;
      2:       return u_net2.egress_granted - u_net2.egress_received;
      default: return u_net3.egress_granted - u_net3.egress_received;
    endcase
  endfunction

  function automatic int partner_credits(input int port);
    case (port)
      0:       return u_net0.ingress_credits;
      1:       return u_net1.ingress_credits;
      2:       return u_net2.ingress_credits;
      default: return u_net3.ingress_credits;
    endcase
  endfunction

  function automatic void set_partners(input int send_percent, input int credit_mode,
                                       input int credit_percent, input int put_gap);
    for (int p = 0; p < 4; p++) begin
      `ON_PARTNER(p, send_percent = send_percent)
      `ON_PARTNER(p, credit_mode = credit_mode)
      `ON_PARTNER(p, credit_percent = credit_percent)
      `ON_PARTNER(p, put_gap = put_gap)
    end
  endfunction

  function automatic void set_host(input int ready_percent, input int latency_min,
                                   input int latency_max);
    u_host.ready_percent = ready_percent;
    u_host.latency_min   = latency_min;
    u_host.latency_max   = latency_max;
  endfunction

  // =========================================================================
  // Requests
  // =========================================================================

  function automatic logic [39:0] address_of(input int region, input int index, input int set,
                                             input int bank, input int word);
    logic [39:0] address;
    address        = '0;
    address[39:34] = region[5:0];
    address[33:14] = index[19:0];
    address[13:7]  = set[6:0];
    address[6:5]   = bank[1:0];
    address[4:3]   = word[1:0];
    return address;
  endfunction

  function automatic logic [15:0] source_id(input int port, input int source);
    return 16'(source * 16'h1111 + port * 16'h4001 + 16'h0100);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] host_half(input bit [34:0] block);
    logic [511:0] whole;
    whole = u_host.read_block(block[34:1]);
    return whole[256*block[0] +: 256];
  endfunction

  function automatic logic [255:0] model_half(input bit [34:0] block);
    logic [255:0] half;
    for (int w = 0; w < 4; w++)
      half[64*w +: 64] = model.current({block, 2'(w)});
    return half;
  endfunction

  function automatic void touch(input logic [39:0] address);
    model.touch_block(address[39:5], host_half(address[39:5]));
  endfunction

  function automatic request_t blank(input int port, input int source, input logic [3:0] opcode,
                                     input logic [39:0] address);
    request_t r;
    r          = '0;
    r.port     = port[1:0];
    r.source   = source_id(port, source);
    r.opcode   = opcode;
    r.address  = address;
    r.operand  = random_word();
    r.compare  = random_word();
    r.data     = random_flit();
    return r;
  endfunction

  function automatic int send(input request_t r, input bit measure_latency = 0);
    int id;
    if (is_known(r.opcode))
      touch(r.address);
    id = model.add_request(r);
    model.measure[id] = measure_latency;
    source_used[(int'(r.port) << 16) | int'(r.source)] = 1;
    if (r.opcode == OP_PUT) begin
      `ON_PARTNER(r.port, push(id, 1, model.header(id)))
      `ON_PARTNER(r.port, push(id, 2, r.data))
    end else begin
      `ON_PARTNER(r.port, push(id, 0, model.header(id)))
    end
    return id;
  endfunction

  function automatic int atomic(input int port, input int source, input logic [3:0] opcode,
                                input logic [39:0] address, input logic [63:0] operand,
                                input bit fetch = 1, input bit completion = 0,
                                input bit fence = 0, input bit measure_latency = 0);
    request_t r;
    r            = blank(port, source, opcode, address);
    r.operand    = operand;
    r.fetch      = fetch;
    r.completion = completion;
    r.fence      = fence;
    return send(r, measure_latency);
  endfunction

  // Requests of a given source identifier
  function automatic request_t request_as(input int port, input logic [15:0] source,
                                          input logic [3:0] opcode, input logic [39:0] address);
    request_t r;
    r        = blank(port, 0, opcode, address);
    r.source = source;
    return r;
  endfunction

  function automatic int atomic_as(input int port, input logic [15:0] source,
                                   input logic [3:0] opcode, input logic [39:0] address,
                                   input logic [63:0] operand, input bit fetch = 1,
                                   input bit completion = 0, input bit fence = 0);
    request_t r;
    r            = request_as(port, source, opcode, address);
    r.operand    = operand;
    r.fetch      = fetch;
    r.completion = completion;
    r.fence      = fence;
    return send(r);
  endfunction

  function automatic int get(input int port, input int source, input logic [39:0] address,
                             input bit completion = 0, input bit fence = 0);
    request_t r;
    r            = blank(port, source, OP_GET, address);
    r.completion = completion;
    r.fence      = fence;
    r.fetch      = $urandom_range(1);
    return send(r);
  endfunction

  function automatic int put(input int port, input int source, input logic [39:0] address,
                             input logic [31:0] byte_enable, input bit completion = 0,
                             input bit fence = 0);
    request_t r;
    r             = blank(port, source, OP_PUT, address);
    r.byte_enable = byte_enable;
    r.completion  = completion;
    r.fence       = fence;
    r.fetch       = $urandom_range(1);
    return send(r);
  endfunction

  function automatic logic [39:0] fresh_block();
    int n;
    n = fresh_next++;
    return address_of(REGION_FRESH, n / 512, (n / 4) % 128, n % 4, 0);
  endfunction

  // Sets of the replacement case stay empty until it runs
  function automatic bit replacement_set(input int set);
    return set % 8 == (set / 8) % 8 || set % 8 == (set / 8 + 7) % 8;
  endfunction

  function automatic logic [39:0] fresh_line(input int bank);
    int n;
    int set;
    do begin
      n   = line_next[bank]++;
      set = n % 128;
    end while (replacement_set(set));
    return address_of(REGION_LINES, n / 128, set, bank, 0);
  endfunction

  function automatic logic [39:0] flag_block();
    int n;
    n = flag_next++;
    return address_of(REGION_FLAG, n / 512, (n / 4 + 64) % 128, n % 4, 0);
  endfunction

  function automatic logic [39:0] scratch_block(input int port);
    return address_of(REGION_SCRATCH, port, 127, port, 0);
  endfunction

  function automatic logic [39:0] private_block(input int port, input int source, input int k);
    int owner;
    owner = port * 16 + source;
    return address_of(REGION_PRIVATE, owner * 4096 + k, (k / 4 + owner * 5) % gen_set_span,
                      k % 4, 0);
  endfunction

  // Shared words: fetching adds for the serial-order check, and sums
  function automatic void setup_shared();
    logic [39:0] address;
    bit [36:0]   word;
    shared_words.delete();
    for (int j = 0; j < 4; j++) begin
      address = address_of(REGION_SHARED, j, 9 + j, j, 0);
      touch(address);
      for (int i = 0; i < 4; i++) begin
        word = {address[39:5], i[1:0]};
        if (j < 2)
          model.make_shared(word, CHAIN, OP_ADD);
        else
          model.make_shared(word, SUM, j == 2 ? OP_XOR : OP_ADD);
        shared_words.push_back(word);
      end
    end
  endfunction

  // =========================================================================
  // Random traffic
  // =========================================================================

  function automatic logic [63:0] random_operand(input logic [63:0] old);
    case ($urandom_range(5))
      0:       return 64'($urandom_range(15));
      1:       return old + 64'($urandom_range(3)) - 64'd1;
      2:       return 64'h8000_0000_0000_0000 | 64'($urandom_range(3));
      3:       return 64'h7FFF_FFFF_FFFF_FFFF - 64'($urandom_range(3));
      4:       return ~64'($urandom_range(3));
      default: return random_word();
    endcase
  endfunction

  function automatic request_t random_request(input int port);
    request_t    r;
    int          source;
    int          roll;
    logic [39:0] address;
    bit [36:0]   word;
    logic [3:0]  opcode;

    source = $urandom_range(gen_sources - 1);
    roll   = $urandom_range(99);

    // Discarded opcodes
    if (roll < gen_discard_percent) begin
      case ($urandom_range(3))
        0:       opcode = 4'd0;
        1:       opcode = 4'd13;
        2:       opcode = 4'd14;
        default: opcode = 4'd15;
      endcase
      r = blank(port, source, opcode, address_of(REGION_DIRECT, 4000 + $urandom_range(99),
                                                  $urandom_range(127), $urandom_range(3), 0));
      r.fetch       = $urandom_range(1);
      r.completion  = $urandom_range(1);
      r.byte_enable = $urandom;
      return r;
    end
    roll -= gen_discard_percent;

    // Shared words
    if (roll < gen_shared_percent && shared_words.size() > 0) begin
      word = shared_words[$urandom_range(shared_words.size() - 1)];
      r = blank(port, source, model.word_opcode[word], {word, 3'($urandom)});
      r.operand    = random_word() | 64'd1;
      r.fetch      = model.word_kind[word] == CHAIN;
      r.completion = $urandom_range(99) < gen_completion_percent;
      return r;
    end
    roll -= gen_shared_percent;

    // Fenced put of a flag after the port's data
    if (roll < gen_flag_percent) begin
      r = blank(port, source, OP_PUT, flag_block() | 40'($urandom_range(31)));
      r.byte_enable = 32'hFFFF_FFFF;
      r.fence       = 1;
      r.completion  = $urandom_range(1);
      r.fetch       = $urandom_range(1);
      return r;
    end

    // Private or fresh block
    if (gen_fresh)
      address = fresh_block();
    else
      address = private_block(port, source, $urandom_range(gen_blocks - 1));
    touch(address);
    if (!model.block_certain(address[39:5])) begin
      address = fresh_block();
      touch(address);
    end

    roll = $urandom_range(99);
    if (roll < gen_get_percent) begin
      r = blank(port, source, OP_GET, address | 40'($urandom_range(31)));
      r.fetch = $urandom_range(1);
    end else if (roll < gen_get_percent + gen_put_percent) begin
      r = blank(port, source, OP_PUT, address | 40'($urandom_range(31)));
      r.byte_enable = $urandom_range(1) ? 32'hFFFF_FFFF : $urandom | 32'd1;
      r.fetch       = $urandom_range(1);
    end else begin
      word   = {address[39:5], 2'($urandom)};
      opcode = 4'(OP_ADD + $urandom_range(OP_CSWAP - OP_ADD));
      r = blank(port, source, opcode, {word, 3'($urandom)});
      r.operand = random_operand(model.current(word));
      if ($urandom_range(1))
        r.compare = model.current(word);
      r.fetch = $urandom_range(99) < gen_fetch_percent;
    end
    r.completion = $urandom_range(99) < gen_completion_percent;
    r.fence      = $urandom_range(99) < gen_fence_percent;
    return r;
  endfunction

  task automatic traffic(input int port, input int count);
    for (int i = 0; i < count && !gen_stop; i++) begin
      while (partner_queue(port) >= gen_queue_limit && !gen_stop)
        @(posedge clk_core);
      if (!gen_stop)
        void'(send(random_request(port)));
    end
  endtask

  // Traffic runs in the background until wait_traffic
  task automatic start_traffic(input int count, input bit [3:0] mask = 4'b1111);
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      if (mask[p]) begin
        traffic_running++;
        fork
          begin
            traffic(port, count);
            traffic_running--;
          end
        join_none
      end
    end
  endtask

  task automatic wait_traffic();
    wait (traffic_running == 0);
  endtask

  task automatic traffic_all(input int count, input bit [3:0] mask = 4'b1111);
    start_traffic(count, mask);
    wait_traffic();
  endtask

  // =========================================================================
  // Waiting
  // =========================================================================

  function automatic bit partners_idle();
    return u_net0.idle() && u_net1.idle() && u_net2.idle() && u_net3.idle();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_links(input int limit, input string what);
    for (int c = 0; c < limit; c++) begin
      @(posedge clk_core);
      if (link_state[0] && link_state[1] && link_state[2] && link_state[3]
          && host_restart === 1'b0)
        return;
    end
    fatal($sformatf("%s: links %b and host_restart %b after %0d cycles", what,
                    {link_state[3], link_state[2], link_state[1], link_state[0]},
                    host_restart, limit));
  endtask

  function automatic string open_requests();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int id = 0; id < model.request.size() && shown < 6; id++)
      if (model.is_open(id) > 0) begin
        text = {text, $sformatf(" [port %0d tag %h opcode %0d address %h sent %0d]",
                                model.request[id].port, model.request[id].tag,
                                model.request[id].opcode, model.request[id].address,
                                model.is_sent[id])};
        shown++;
      end
    return text;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit; c++) begin
      @(posedge clk_core);
      if (model.open_count == 0 && partners_idle() && u_host.owed_due.size() == 0
          && host_req_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 100)
        return;
    end
    fatal($sformatf("%s did not finish in %0d cycles, %0d requests open:%s", what, limit,
                    model.open_count, open_requests()));
  endtask

  task automatic wait_response(input int id, input int limit = 20000);
    for (int c = 0; c < limit; c++) begin
      if (model.response_seen[id])
        return;
      @(posedge clk_core);
    end
    fatal($sformatf("no response for port %0d tag %h", model.request[id].port,
                    model.request[id].tag));
  endtask

  // Every source, then every port, flushes; then host memory is compared
  task automatic flush_all(input string what);
    int port;
    wait_idle(40000, what);
    foreach (source_used[key]) begin
      port = key >> 16;
      void'(send(request_from_key(key)));
    end
    wait_idle(40000, "fenced gets of every source");
    for (int p = 0; p < 4; p++)
      void'(get(p, 15, scratch_block(p), 0, 1));
    wait_idle(40000, "flush of every port");
    model.check_requests();
    model.check_memory();
    model.check_watches();
    foreach (model.host_value[word])
      if (model.host_value[word] !== u_host.peek_word(word))
        fail($sformatf("bench lost track of host word %h", {word, 3'd0}));
  endtask

  function automatic request_t request_from_key(input int key);
    request_t r;
    r        = blank(key >> 16, 0, OP_GET, scratch_block(key >> 16));
    r.source = 16'(key & 16'hFFFF);
    r.fence  = 1;
    return r;
  endfunction

  // Gets that settle words left uncertain by a reset
  task automatic resolve_uncertain();
    bit [34:0] blocks [bit [34:0]];
    int        port;
    foreach (model.uncertain_from[word])
      if (model.uncertain_from[word] >= 0 && model.word_kind[word] == PRIVATE)
        blocks[word[36:2]] = 1;
    port = 0;
    foreach (blocks[block]) begin
      void'(get(port, 14, {block, 5'd0}));
      port = (port + 1) % 4;
    end
    wait_idle(40000, "gets of uncertain blocks");
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // The power-up reset is not judged: from a random start an internal reset
  // may already be low, so an edge-triggered clear never fires in simulation.
  // The second core reset, from a known state, is judged from its assertion.
  task automatic bring_up();
    #0.2;
    rst_core_n = 0;
    rst_port_n = 0;
    rst_evt_n  = 0;
    rst_ring_n = 0;
    wait_cycles(20);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_core);
    rst_evt_n  = 1;
    rst_port_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_cycles(24);
    monitors_on = 1;
    u_host.active           = 1;
    u_host.monitor_enable   = 1;
    u_events.active         = 1;
    u_events.monitor_enable = 1;
    u_ring.active           = 1;
    u_ring.monitor_enable   = 1;
    for (int p = 0; p < 4; p++) begin
      `ON_PARTNER(p, active = 1)
      `ON_PARTNER(p, monitor_enable = 1)
    end
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_links(3000, "bring-up");
    brought_up = 1;

    // An empty ingress buffer grants all sixteen credits
    wait_cycles(60);
    for (int p = 0; p < 4; p++)
      if (partner_credits(p) != 16)
        fail($sformatf("port %0d granted %0d credits after the link came up", p,
                       partner_credits(p)));
  endtask

  // Queued traffic is dropped with the operations in flight
  task automatic core_reset(input int hold_cycles);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 0;
    core_resets++;
    if (verbose)
      $display("%t core reset", $realtime);
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, clear_queue())
    model.core_reset_begin();
    foreach (model.history[word])
      model.resync(word, u_host.peek_word(word));
    records_accepted = 0;
    host_base        = u_host.accepted;
    wait_cycles(hold_cycles);
    @(negedge clk_core);
    rst_core_n = 1;
    if (verbose)
      $display("%t core reset released", $realtime);
  endtask

  task automatic port_reset(input int hold_port_cycles, input real assert_offset,
                            input real release_offset);
    @(posedge clk_core);
    #(assert_offset);
    rst_port_n = 0;
    if (verbose)
      $display("%t port reset", $realtime);
    model.port_reset(down_count);
    port_window = '{1, 1, 1, 1};
    wait_cycles(2 * hold_port_cycles);
    @(posedge clk_core);
    #(release_offset);
    rst_port_n = 1;
    if (verbose)
      $display("%t port reset released", $realtime);
    port_release_time = $realtime;
  endtask

  task automatic event_reset(input int hold_evt_cycles, input real assert_offset,
                             input real release_offset);
    @(posedge clk_core);
    #(assert_offset);
    rst_evt_n = 0;
    if (verbose)
      $display("%t event reset", $realtime);
    wait_cycles(4 * hold_evt_cycles);
    @(posedge clk_core);
    #(release_offset);
    rst_evt_n = 1;
    if (verbose)
      $display("%t event reset released", $realtime);
  endtask

  // =========================================================================
  // Ring access
  // =========================================================================

  task automatic ring_access(input bit write, input int node, input int address,
                             input logic [31:0] data, output logic [31:0] header_out,
                             output logic [31:0] data_out, output bit returned);
    logic [31:0] header;
    int          first;
    int          second;
    header        = '0;
    header[31]    = write;
    header[26:24] = node[2:0];
    header[23:16] = address[7:0];
    first  = u_ring.push_word(header);
    second = u_ring.push_word(data);
    returned = 0;
    for (int c = 0; c < 40; c++) begin
      @(posedge clk_ring);
      if (u_ring.returned.exists(second)) begin
        header_out = u_ring.returned[first];
        data_out   = u_ring.returned[second];
        returned   = 1;
        return;
      end
      if (u_ring.missing.exists(second))
        return;
    end
  endtask

  task automatic ring_expect(input bit write, input int node, input int address,
                             input logic [31:0] data, input logic [31:0] expected,
                             input string what);
    logic [31:0] header_out;
    logic [31:0] data_out;
    bit          returned;
    logic [31:0] header;
    ring_access(write, node, address, data, header_out, data_out, returned);
    header        = '0;
    header[31]    = write;
    header[26:24] = node[2:0];
    header[23:16] = address[7:0];
    if (!returned) begin
      fail($sformatf("ring %s: access did not return", what));
      return;
    end
    if (header_out !== (node <= 4 ? header | 32'h4000_0000 : header))
      fail($sformatf("ring %s: header returned as %h", what, header_out));
    if (data_out !== expected)
      fail($sformatf("ring %s: data %h, expected %h", what, data_out, expected));
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] value);
    logic [31:0] header_out;
    bit          returned;
    ring_access(0, node, address, 32'hDEAD_BEEF, header_out, value, returned);
    if (!returned || header_out[30] !== 1'b1)
      fail($sformatf("ring read of node %0d address %0d did not complete", node, address));
  endtask

  // =========================================================================
  // Figures
  // =========================================================================

  // Isolated fetching atomics that hit, on every port and bank
  task automatic measure_latency();
    logic [39:0] address;
    int          id;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        address = address_of(REGION_DIRECT, 200 + p, 40 + b, b, b);
        id = atomic(p, 2, OP_ADD, address, 64'd1);
        wait_response(id);
        wait_idle(4000, "latency warm-up");
        for (int n = 0; n < 3; n++) begin
          id = atomic(p, 2, n == 1 ? OP_SWAP : OP_ADD, address, random_word(), 1, 0, 0, 1);
          wait_response(id);
          wait_cycles(24);
        end
      end
    figure_latency = model.latency_max;
  endtask

  // One port at a time, offered one request per clk_port cycle
  task automatic measure_acceptance();
    logic [39:0] address;
    int          base_sent;
    int          base_edges;
    int          rate;
    int          lowest;
    lowest = 1000000;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        address = address_of(REGION_DIRECT, 300 + p, 60 + k / 4, k % 4, 0);
        void'(atomic(p, 3, OP_ADD, address, 64'd1));
      end
      wait_idle(4000, "acceptance warm-up");
      `ON_PARTNER(p, hold = 1)
      for (int n = 0; n < 320; n++) begin
        address = address_of(REGION_DIRECT, 300 + p, 60 + (n % 8) / 4, n % 4, n % 4);
        void'(atomic(p, n % 4, n % 3 == 0 ? OP_XOR : OP_ADD, address, random_word(), 0));
      end
      `ON_PARTNER(p, hold = 0)
      base_sent  = -1;
      base_edges = 0;
      for (int c = 0; c < 4000; c++) begin
        @(negedge clk_core);
        #0.01;
        if (base_sent < 0 && partner_queue(p) <= 280) begin
          base_sent  = port_sent[p];
          base_edges = port_edges[p];
        end
        if (base_sent >= 0 && partner_queue(p) <= 40)
          break;
      end
      rate = (port_sent[p] - base_sent) * 1000 / (port_edges[p] - base_edges);
      if (rate < lowest)
        lowest = rate;
      wait_idle(8000, "acceptance stream");
    end
    figure_acceptance = lowest;
  endtask

  // =========================================================================
  // Directed cases
  // =========================================================================

  // Every opcode on every port and bank, with fetch and completion
  task automatic case_opcodes();
    logic [39:0] address;
    logic [63:0] operands [6];
    operands = '{64'd0, 64'd1, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, '1,
                 64'h0123_4567_89AB_CDEF};
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        address = address_of(REGION_DIRECT, p * 4 + b, 10 + p, b, 0);
        for (int op = OP_ADD; op <= OP_CSWAP; op++)
          for (int v = 0; v < 6; v += 2) begin
            void'(atomic(p, b, 4'(op), address | 40'((op % 4) << 3),
                         operands[(v + op) % 6], 1, (op + v) % 3 == 0));
            void'(atomic(p, b, 4'(op), address | 40'(((op + 1) % 4) << 3) | 40'(v),
                         operands[(v + op + 1) % 6], 0, (op + v) % 3 == 1));
          end
        touch(address);
        for (int i = 0; i < 4; i++) begin
          request_t r;
          r = blank(p, b, OP_CSWAP, address | 40'(i << 3));
          r.compare = model.current({address[39:5], i[1:0]});
          r.fetch   = 1;
          void'(send(r));
        end
      end
    wait_idle(20000, "opcode sweep");

    // Discarded opcodes take a slot each and do nothing
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 40; n++) begin
        request_t r;
        r = blank(p, 1, n % 4 == 0 ? 4'd0 : 4'(12 + n % 4),
                  address_of(REGION_DIRECT, 4000 + n, n, n % 4, 0));
        r.fetch       = 1;
        r.completion  = 1;
        r.fence       = n % 2;
        r.byte_enable = '1;
        void'(send(r));
      end
    wait_idle(20000, "discarded opcodes");
  endtask

  // Puts and gets against lines that atomics hold
  task automatic case_puts_gets();
    logic [39:0] line;
    int          id;
    for (int p = 0; p < 4; p++) begin
      line = address_of(REGION_DIRECT, 100 + p, 30 + p, p, 0);

      // Put, get, atomic, get, put over it, atomic, get
      void'(put(p, 0, line, 32'h00FF_F0F1, 1));
      void'(get(p, 0, line, 1));
      void'(atomic(p, 0, OP_ADD, line | 40'h8, 64'd5, 1, 1));
      void'(get(p, 0, line));
      void'(put(p, 0, line | 40'h7, 32'hF0F0_0F0F));
      void'(atomic(p, 0, OP_XOR, line | 40'h18, random_word(), 1));
      void'(get(p, 0, line));
      id = atomic(p, 0, OP_OR, line | 40'h10, random_word(), 1);
      wait_response(id);

      // Another port reads and writes the dirty line
      line = address_of(REGION_DIRECT, 110 + p, 31 + p, (p + 1) % 4, 0);
      id = atomic(p, 1, OP_ADD, line, 64'd9, 1);
      wait_response(id);
      id = get((p + 1) % 4, 1, line, 1);
      wait_response(id);
      id = atomic(p, 1, OP_ADD, line | 40'h8, 64'd3, 1);
      wait_response(id);
      void'(put((p + 2) % 4, 1, line, 32'h0F0F_00FF, 1));
      wait_idle(8000, "put over another port's line");
      void'(atomic(p, 1, OP_ADD, line | 40'h8, 64'd1, 1));
    end
    wait_idle(8000, "puts and gets");

    // Two puts to one block from two ports
    for (int n = 0; n < 4; n++) begin
      line = address_of(REGION_DIRECT, 120 + n, 32, n, 0);
      `ON_PARTNER(n, hold = 1)
      `ON_PARTNER((n + 1) % 4, hold = 1)
      void'(put(n, 2, line, 32'h0000_FFFF, 1));
      void'(put((n + 1) % 4, 2, line, 32'hFFFF_0000, 1));
      wait_cycles(4);
      `ON_PARTNER(n, hold = 0)
      `ON_PARTNER((n + 1) % 4, hold = 0)
      wait_idle(8000, "two puts to one block");
      if (write_count[line[39:5]] != 2)
        fail($sformatf("block %h took %0d writes for two puts", line, write_count[line[39:5]]));
      void'(get(n, 2, line));
    end
    wait_idle(8000, "two puts");
  endtask

  // More than two lines in one set, and a fence that flushes them
  task automatic case_eviction();
    logic [39:0] line;
    int          id;
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 5; t++) begin
        line = address_of(REGION_DIRECT, 500 + t, 77, b, 0);
        id = atomic(b, 4, OP_ADD, line | 40'((t % 4) << 3), 64'(t + 1), 1);
      end
      wait_response(id);
      for (int t = 0; t < 5; t++) begin
        line = address_of(REGION_DIRECT, 500 + t, 77, b, 0);
        void'(atomic(b, 4, OP_ADD, line | 40'((t % 4) << 3), 64'd7, 1));
      end
      void'(put(b, 4, flag_block(), '1, 1, 1));
    end
    wait_idle(20000, "eviction");
  endtask

  // Other sources pass a fence that waits
  task automatic case_fence_passing();
    logic [39:0] line;
    int          slow;
    int          fenced;
    int          fast [$];
    for (int n = 0; n < 4; n++) begin
      line = address_of(REGION_DIRECT, 600 + n, 50, n, 0);
      void'(atomic(0, 6, OP_ADD, line, 64'd1));
    end
    wait_idle(8000, "fence warm-up");
    set_host(100, 300, 300);
    slow   = get(0, 5, fresh_block());
    fenced = atomic(0, 5, OP_ADD, address_of(REGION_DIRECT, 600, 50, 0, 1), 64'd2, 1, 1, 1);
    wait_cycles(20);
    for (int n = 0; n < 8; n++)
      fast.push_back(atomic(0, 6, OP_ADD, address_of(REGION_DIRECT, 600 + n % 4, 50, n % 4, 0),
                            64'd1));
    wait_idle(20000, "fence passing");
    foreach (fast[i])
      if (model.response_time[fast[i]] > model.response_time[fenced])
        fail("a request of another source waited behind a fence");
    set_host(100, 6, 12);
  endtask

  // =========================================================================
  // Review cases
  // =========================================================================

  // R1: two ports hit one clean line, then the first port's fenced flag
  task automatic case_r1();
    logic [39:0] line;
    int          first;
    int          second;
    for (int n = 0; n < 4; n++) begin
      line = address_of(REGION_DIRECT, 700 + n, 70 + n, n, 0);
      first = atomic(2, 7, OP_ADD, line | 40'h10, 64'd1);
      wait_response(first);
      void'(get(2, 7, scratch_block(2), 0, 1));
      wait_idle(8000, "R1 clean line");
      `ON_PARTNER(0, hold = 1)
      `ON_PARTNER(1, hold = 1)
      first  = atomic(0, 7, OP_ADD, line, 64'd11);
      second = atomic(1, 7, OP_ADD, line | 40'h8, 64'd13);
      wait_cycles(4);
      `ON_PARTNER(0, hold = 0)
      `ON_PARTNER(1, hold = 0)
      wait_response(first);
      wait_response(second);
      void'(put(0, 7, flag_block(), '1, 1, 1));
      wait_idle(8000, "R1 flag");
    end
  endtask

  // R2: two atomics on one missing word, and an atomic behind a get that hits
  task automatic case_r2();
    logic [39:0] line;
    bit [36:0]   word;
    int          id;
    int          getter;
    logic [63:0] prior;
    for (int n = 0; n < 4; n++) begin
      line = address_of(REGION_DIRECT, 800 + n, 80 + n, n, 0);
      touch(line);
      word = line[39:3];
      model.make_shared(word, CHAIN, OP_ADD);
      shared_words.push_back(word);
      for (int p = 0; p < 4; p++)
        `ON_PARTNER(p, hold = 1)
      for (int p = 0; p < 4; p++)
        void'(atomic(p, 8, OP_ADD, line, 64'(p * 7 + n + 1)));
      void'(atomic(n, 9, OP_ADD, line | 40'h8, 64'd3));
      void'(atomic(n, 9, OP_ADD, line | 40'h8, 64'd5));
      wait_cycles(4);
      for (int p = 0; p < 4; p++)
        `ON_PARTNER(p, hold = 0)
      wait_idle(8000, "R2 missing word");

      // Atomic one cycle behind a get that hits
      line = address_of(REGION_DIRECT, 810 + n, 81 + n, n, 0);
      id = atomic(n, 10, OP_ADD, line, 64'd1);
      wait_response(id);
      touch(line);
      prior = model.current(line[39:3] + 1);
      `ON_PARTNER((n + 1) % 4, hold = 1)
      `ON_PARTNER((n + 2) % 4, hold = 1)
      getter = get((n + 1) % 4, 10, line);
      id = atomic((n + 2) % 4, 10, OP_ADD, line | 40'h8, 64'd17);
      model.alternatives[4 * getter + 1].delete();
      model.alternatives[4 * getter + 1].push_back(prior);
      model.alternatives[4 * getter + 1].push_back(prior + 64'd17);
      wait_cycles(4);
      `ON_PARTNER((n + 1) % 4, hold = 0)
      `ON_PARTNER((n + 2) % 4, hold = 0)
      wait_idle(8000, "R2 get then atomic");
    end
  endtask

  // R3: responses of several banks reach one partition at once
  task automatic case_r3();
    logic [39:0] line;
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        void'(atomic(0, 11, OP_ADD, address_of(REGION_DIRECT, 900 + k, 90, b, 0), 64'd1));
    wait_idle(8000, "R3 warm-up");
    set_host(100, 8, 8);
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, hold = 1)
    for (int n = 0; n < 48; n++) begin
      line = address_of(REGION_DIRECT, 900 + n % 4, 90, n % 4, 0);
      if (n % 3 == 0)
        void'(get(0, 12 + n % 2, address_of(REGION_DIRECT, 950 + n, 91, (n + 1) % 4, 0)));
      else
        void'(atomic(0, 11, OP_ADD, line | 40'((n % 4) << 3), 64'(n)));
      void'(atomic(1 + n % 3, 11, OP_ADD,
                   address_of(REGION_DIRECT, 960 + n % 3, 92, (n + 2) % 4, 0), 64'(n)));
    end
    void'(atomic(0, 11, OP_ADD, address_of(REGION_DIRECT, 900, 90, 0, 1), 64'd1, 1, 0, 1));
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, hold = 0)
    wait_idle(20000, "R3 burst");
    set_host(100, 6, 12);
  endtask

  // R4: slow egress credits, a get and a put among fetching atomics
  task automatic case_r4();
    logic [39:0] line;
    int          getter;
    int          putter;
    int          overtaken;
    for (int k = 0; k < 8; k++)
      void'(atomic(0, 1 + k % 3, OP_ADD, address_of(REGION_DIRECT, 1000 + k, 95, k % 4, 0),
                   64'd1));
    wait_idle(8000, "R4 warm-up");
    `ON_PARTNER(0, credit_mode = 1)
    `ON_PARTNER(0, credit_interval = 4)
    `ON_PARTNER(0, hold = 1)
    for (int n = 0; n < 24; n++)
      void'(atomic(0, 1 + n % 3, OP_ADD,
                   address_of(REGION_DIRECT, 1000 + n % 8, 95, n % 4, 0), 64'(n)));
    getter = get(0, 0, address_of(REGION_DIRECT, 1010, 96, 1, 0));
    putter = put(0, 4, address_of(REGION_DIRECT, 1011, 96, 2, 0), '1, 1);
    for (int n = 0; n < 48; n++)
      void'(atomic(0, 1 + n % 3, OP_ADD,
                   address_of(REGION_DIRECT, 1000 + n % 8, 95, n % 4, 0), 64'(n)));
    `ON_PARTNER(0, hold = 0)
    wait_idle(40000, "R4 stream");
    overtaken = 0;
    for (int id = putter + 1; id < model.request.size(); id++)
      if (model.response_seen[id] && model.response_time[id] < model.response_time[getter])
        overtaken++;
    if (overtaken > 20)
      fail($sformatf("R4: %0d younger responses left before the get's", overtaken));
    overtaken = 0;
    for (int id = putter + 1; id < model.request.size(); id++)
      if (model.response_seen[id] && model.response_time[id] < model.record_time[putter])
        overtaken++;
    if (overtaken > 24)
      fail($sformatf("R4: %0d younger responses left before the put completed", overtaken));
    `ON_PARTNER(0, credit_mode = 0)
  endtask

  // R5: host stalled while a get writes back another port's line, then a fence
  task automatic case_r5();
    logic [39:0] line;
    int          id;
    for (int n = 0; n < 2; n++) begin
      line = address_of(REGION_DIRECT, 1100 + n, 100 + n, 1 + n, 0);
      id = atomic(0, 3, OP_ADD, line, 64'd21);
      wait_response(id);
      u_host.stall = 1;
      void'(get(1, 3, line));
      wait_cycles(40);
      void'(put(0, 3, address_of(REGION_FLAG, 9000 + n, 101, n == 0 ? 3 : 0, 0), '1, 1, 1));
      wait_cycles(300);
      u_host.stall = 0;
      wait_idle(8000, "R5");
    end
  endtask

  // Eviction during a flush writes the line once
  task automatic case_flush_eviction();
    logic [39:0] line;
    logic [39:0] flag;
    int          id;
    int          prior [2];
    for (int t = 0; t < 2; t++) begin
      line = address_of(REGION_DIRECT, 1200 + t, 110, 2, 0);
      id = atomic(0, 4, OP_ADD, line, 64'd1);
      wait_response(id);
      prior[t] = write_count.exists(line[39:5]) ? write_count[line[39:5]] : 0;
    end
    flag = flag_block();
    `ON_PARTNER(0, hold = 1)
    `ON_PARTNER(1, hold = 1)
    void'(put(0, 4, flag, '1, 1, 1));
    for (int t = 0; t < 6; t++)
      void'(atomic(1, 4, OP_ADD, address_of(REGION_DIRECT, 1210 + t, 110, 2, 0), 64'd1));
    `ON_PARTNER(0, hold = 0)
    `ON_PARTNER(1, hold = 0)
    wait_idle(8000, "flush against eviction");
    for (int t = 0; t < 2; t++) begin
      line = address_of(REGION_DIRECT, 1200 + t, 110, 2, 0);
      if (write_count[line[39:5]] - prior[t] > 1)
        fail($sformatf("dirty line %h written %0d times by a flush and evictions", line,
                       write_count[line[39:5]] - prior[t]));
    end
  endtask

  // R9: a get held by host memory through two port resets, then a new fence
  task automatic case_r9();
    logic [39:0] line;
    int          id;
    u_host.stall = 1;
    void'(get(0, 5, fresh_block()));
    wait_cycles(60);
    port_reset(12, 0.3, 0.3);
    wait_cycles(100);
    port_reset(12, 0.5, 0.1);
    for (int c = 0; c < 300; c++) begin
      @(posedge clk_core);
      if (link_state[0])
        fail("R9: port 0 link came up while its get was held by host memory");
    end
    u_host.stall = 0;
    wait_links(4000, "R9 recovery");
    line = fresh_block();
    id = atomic(0, 13, OP_ADD, line, 64'd1, 1, 1, 1);
    wait_response(id);
    wait_idle(8000, "R9 fence");
    resolve_uncertain();
  endtask

  // R11: event reset with the queue full and evt_ready low
  task automatic case_r11();
    logic [39:0] line;
    u_events.hold = 1;
    for (int n = 0; n < 20; n++) begin
      line = fresh_block();
      void'(atomic(n % 4, 2, OP_ADD, line, 64'(n), n % 2, 1));
    end
    wait_cycles(400);
    event_reset(8, 0.4, 0.2);
    u_events.hold = 0;
    wait_idle(8000, "R11 records");
    u_events.ready_percent = 50;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 12; n++)
        void'(atomic(n % 4, 2, OP_XOR, fresh_block(), random_word(), 0, 1));
      wait_cycles(30 + 7 * k);
      event_reset(3 + k, 0.1 * k, 0.25 * k);
    end
    wait_idle(8000, "R11 records with back-pressure");
    u_events.ready_percent = 100;
  endtask

  // =========================================================================
  // Corner cases
  // =========================================================================

  // Compare and arithmetic: each pair of words differs in one bit, or in a
  // high bit one way and a low bit the other, for every bit position
  task automatic case_operations();
    logic [39:0] address [4];
    logic [63:0] base;
    logic [63:0] first;
    logic [63:0] second;
    logic [3:0]  opcodes [4];
    int          low;
    request_t    r;
    opcodes = '{OP_UMIN, OP_UMAX, OP_SMIN, OP_SMAX};
    for (int b = 0; b < 4; b++)
      address[b] = address_of(REGION_COMPARE, b, 3, b, b);
    for (int op = 0; op < 4; op++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        for (int direction = 0; direction < 4; direction++)
          for (int b = 0; b < 4; b++) begin
            base  = random_word();
            first = base;
            first[bit_index] = direction[0];
            second = first;
            second[bit_index] = ~direction[0];
            if (direction >= 2 && bit_index > 0) begin
              low = $urandom_range(bit_index - 1);
              second[low] = direction[0];
              first[low]  = ~direction[0];
            end
            void'(atomic_as(b, 16'h0C00 + 16'(b), OP_SWAP, address[b], first));
            void'(atomic_as(b, 16'h0C00 + 16'(b), opcodes[(op + b) % 4], address[b], second));
          end
    wait_idle(40000, "compare sweep");

    // The other operations, with carries across every bit
    for (int n = 0; n < 64; n++)
      for (int b = 0; b < 4; b++) begin
        first  = 64'd1 << n;
        second = random_word();
        void'(atomic_as(b, 16'h0C00 + 16'(b), OP_SWAP, address[b], ~64'd0 >> (63 - n)));
        void'(atomic_as(b, 16'h0C00 + 16'(b), OP_ADD, address[b], first));
        void'(atomic_as(b, 16'h0C00 + 16'(b), 4'(OP_AND + n % 3), address[b], second));
        r = request_as(b, 16'h0C00 + 16'(b), OP_CSWAP, address[b]);
        r.operand = ~second;
        r.compare = n % 2 ? model.current(address[b][39:3]) : second;
        r.fetch   = 1;
        void'(send(r));
      end
    wait_idle(20000, "operations");
  endtask

  // Two lines fill a set, the first is used again, and a third line then
  // evicts the second. A line of another set with the same low set bits is
  // used in between. Only the eviction writes to host memory while the third
  // line is fetched.
  task automatic case_replacement();
    for (int b = 0; b < 4; b++) begin
      automatic int bank = b;
      steps_running++;
      fork
        begin
          for (int g = 0; g < 16; g++)
            replacement_step(bank, g);
          steps_running--;
        end
      join_none
    end
    wait (steps_running == 0);
    wait_idle(20000, "replacement");
  endtask

  task automatic replacement_step(input int bank, input int group);
    logic [39:0]  first;
    logic [39:0]  second;
    logic [39:0]  third;
    logic [39:0]  other [2];
    logic [15:0]  source;
    logic [255:0] line;
    int           set;
    int           start;
    bit           found;
    bit           upper;
    set    = 8 * group + group % 8;
    source = 16'h4C00 + 16'(bank);
    first  = address_of(REGION_LRU, 3 * group, set, bank, 1);
    second = address_of(REGION_LRU, 3 * group + 1, set, bank, 2);
    third  = address_of(REGION_LRU, 3 * group + 2, set, bank, 3);
    for (int k = 0; k < 2; k++)
      other[k] = address_of(REGION_LRU, 100 + 2 * group + k, 8 * ((group + 1) % 16) + group % 8,
                            bank, k);
    wait_response(atomic_as(bank, source, OP_ADD, first, 64'd3));
    wait_response(atomic_as(bank, source, OP_ADD, second, 64'd5));
    wait_response(atomic_as(bank, source, OP_ADD, first, 64'd7));
    wait_response(atomic_as(bank, source, OP_ADD, other[0], 64'd9));
    wait_response(atomic_as(bank, source, OP_ADD, other[1], 64'd11));
    wait_cycles(8);
    start = write_log_block.size();
    wait_response(atomic_as(bank, source, OP_ADD, third, 64'd13));
    found = 0;
    line  = model_half(second[39:5]);
    for (int i = start; i < write_log_block.size(); i++) begin
      upper = write_log_enable[i][32];
      if ({write_log_block[i][0], upper} != 2'(bank))
        continue;
      if ({write_log_block[i], upper} == second[39:5]) begin
        found = 1;
        if (write_log_enable[i] !== {{32{upper}}, {32{!upper}}}
            || write_log_data[i][256*upper +: 256] !== line)
          fail($sformatf("bank %0d set %0d: write-back of line %h carries %h under %h", bank,
                         set, second, write_log_data[i][256*upper +: 256], write_log_enable[i]));
      end else
        fail($sformatf("bank %0d set %0d: block %h written while line %h was fetched", bank,
                       set, {write_log_block[i], 6'd0}, third));
    end
    if (!found)
      fail($sformatf("bank %0d set %0d: least recently used line %h not written back", bank,
                     set, second));
  endtask

  // Line 0 of bank 0 is cached while fences flush every bank
  task automatic case_address_zero();
    logic [39:0] line;
    int          id;
    line = address_of(REGION_ZERO, 0, 0, 0, 0);
    wait_response(atomic_as(0, 16'h0001, OP_ADD, line, 64'd1));
    for (int p = 1; p < 4; p++) begin
      for (int n = 0; n < 6; n++)
        void'(atomic_as(0, 16'h0001, OP_ADD, line | 40'(8 * (n % 4)), 64'(n + 1), n % 2,
                        n % 3 == 0));
      id = atomic_as(p, 16'h2000 + 16'(p), OP_ADD, fresh_line(p), 64'd1, 1, 1, 1);
      void'(atomic_as(0, 16'h0001, OP_XOR, line | 40'h18, 64'hF0F0, 1));
      wait_response(id);
    end
    wait_idle(8000, "fences beside line 0");

    // The fence of the port that dirtied the line writes it back first
    id = atomic_as(0, 16'h0002, OP_ADD, fresh_line(1), 64'd1, 1, 0, 1);
    wait_response(id);
    for (int w = 0; w < 4; w++)
      if (u_host.peek_word(37'(w)) !== model.current(37'(w)))
        fail($sformatf("word %0d of line 0 holds %h after the fence, expected %h", w,
                       u_host.peek_word(37'(w)), model.current(37'(w))));
    wait_idle(8000, "fence of line 0");
  endtask

  // Fetching atomics that arrive while the egress buffer is full and the
  // ingress buffer is empty wait until a response leaves
  task automatic case_egress_full();
    int          held;
    logic [15:0] source;
    for (int p = 0; p < 4; p++) begin
      source = 16'h5E00 + 16'(p);
      `ON_PARTNER(p, egress_capacity = 0)
      wait_cycles(24);
      held = egress_held(p);
      for (int n = 0; n < held + 16; n++)
        void'(atomic_as(p, source + 16'(n % 3), OP_ADD, fresh_line(n % 4), 64'(n), 1,
                        n % 5 == 0));
      wait_cycles(600);
      for (int n = 0; n < 4; n++) begin
        void'(atomic_as(p, source + 16'(n), OP_ADD, fresh_line(n), 64'(n), 1));
        void'(atomic_as(p, source + 16'(n), OP_XOR, fresh_line(n), 64'(n), 0, 1));
        wait_cycles(60);
      end
      wait_cycles(200);
      `ON_PARTNER(p, egress_capacity = 16)
      wait_idle(8000, "egress full");
    end
  endtask

  // Host memory stalled while one port receives requests of many sources,
  // so that the source table fills and stays full while entries are freed
  // and taken again. Every request is a fetching atomic to a line that
  // misses, so a source lost from its entry shows in a response.
  function automatic logic [15:0] table_source(input int port, input int n);
    return 16'((n + 1) * 16'h1F27 + port * 16'h4000);
  endfunction

  task automatic case_source_table();
    for (int p = 0; p < 4; p++)
      for (int round = 0; round < 3; round++) begin
        u_host.stall = 1;
        for (int n = 48 * round; n < 48 * round + 48; n++) begin
          void'(atomic_as(p, table_source(p, n), OP_ADD, fresh_line(n % 4), 64'(n + 1), 1,
                          n % 4 == 1));

          // A fence of the source in entry 18, right behind its first request
          if (n == 18)
            void'(atomic_as(p, table_source(p, n), OP_ADD, fresh_line(3), 64'd1, 1, 1, 1));
        end
        wait_cycles(600 - 250 * round);
        u_host.stall = 0;
        wait_idle(20000, "source table");
      end

    // Every request above fetches, so its response shows that it executed.
    // The final flush skips these sources, because each fence makes every
    // bank walk its lines and 576 of them do not fit the run.
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 144; n++)
        source_used.delete((p << 16) | int'(table_source(p, n)));
  endtask

  // A fence behind a get that waits long for host memory, where the fenced
  // atomic hits in another bank
  task automatic case_fence_behind_miss();
    logic [39:0] line;
    logic [15:0] source;
    request_t    r;
    for (int p = 0; p < 4; p++) begin
      source = 16'h6F00 + 16'(p);
      line   = fresh_line((p + 1) % 4);
      wait_response(atomic_as(p, source, OP_ADD, line, 64'd1));
      set_host(100, 2000, 2000);
      r = request_as(p, source, OP_GET, fresh_line(p));
      void'(send(r));
      void'(atomic_as(p, source, OP_ADD, line | 40'h8, 64'd2, 1, 1, 1));
      wait_idle(20000, "fence behind a slow get");
      set_host(100, 6, 12);
    end
  endtask

  // A few of each kind on every port and bank, with records
  task automatic case_mixed(input string what);
    logic [39:0] line;
    logic [15:0] source;
    request_t    r;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        line   = fresh_line(b);
        source = 16'h3000 + 16'(4 * p + b);
        void'(atomic_as(p, source, OP_ADD, line, 64'(p + b + 1), 1, 1));
        void'(atomic_as(p, source, OP_UMAX, line | 40'h8, random_word(), b % 2, 1));
        r = request_as(p, source, OP_PUT, line);
        r.byte_enable = $urandom | 32'h1;
        r.completion  = 1;
        void'(send(r));
        r = request_as(p, source, OP_GET, line);
        r.completion = 1;
        void'(send(r));
        void'(atomic_as(p, source, OP_SWAP, line | 40'h18, random_word(), 1, 1, b == 3));
      end
    wait_idle(20000, what);
  endtask

  // Each trial has a put in flight on every port and a port reset a little
  // later, at offsets one core cycle apart. A put is executed whole or not
  // at all.
  task automatic case_put_resets();
    logic [39:0]  line;
    logic [255:0] now;
    request_t     r;
    for (int trial = 0; trial < 32; trial++) begin
      for (int p = 0; p < 4; p++) begin
        line = fresh_line(p) | 40'(trial % 32);
        touch(line);
        either_block.push_back(line[39:5]);
        either_before.push_back(model_half(line[39:5]));
        r = request_as(p, 16'h7000 + 16'(p), OP_PUT, line);
        r.fetch       = trial % 2;
        r.byte_enable = $urandom | 32'h1;
        void'(send(r));
        either_after.push_back(model_half(line[39:5]));
      end
      wait_cycles(trial + 1);
      port_reset(8, 0.3, 0.2);
      wait_links(4000, $sformatf("port reset %0d", trial));
      wait_idle(4000, $sformatf("puts of port reset %0d", trial));
    end

    // Puts that met a reset
    while (either_block.size() > 0) begin
      now = host_half(either_block[0]);
      if (now !== either_before[0] && now !== either_after[0])
        fail($sformatf("block %h holds %h after a port reset, expected %h or %h",
                       {either_block[0], 5'd0}, now, either_before[0], either_after[0]));
      void'(either_block.pop_front());
      void'(either_before.pop_front());
      void'(either_after.pop_front());
    end
    resolve_uncertain();
  endtask

  // =========================================================================
  // Snapshot age and fence timing
  // =========================================================================

  // Port 0's flits sent, by clk_ring edge
  int age_flits [64];
  int age_edge = 0;

  always @(posedge clk_ring) begin
    age_edge++;
    age_flits[age_edge % 64] = u_net0.flits_sent;
  end

  // A partition's STATUS0 is loaded in the clk_core domain as its acknowledge
  // rises, and is copied on the clk_ring side only after that acknowledge has
  // passed two synchronizer flops. A read whose data word is popped at
  // clk_ring edge E reaches node 1 at edge E+3, so it counts no request whose
  // flit was sent after edge E+1. Single-flit atomics pass the empty ingress
  // buffer of port 0 under the reads, whose spacing varies so that they fall
  // at different points of the handshake.
  task automatic case_status_age();
    logic [31:0] base;
    logic [31:0] value;
    int          flits_base;
    int          data_edge;
    int          bound;
    logic [39:0] words [4];
    for (int b = 0; b < 4; b++) begin
      words[b] = address_of(REGION_DIRECT, 700, 90 + b, b, b);
      void'(atomic(0, b, OP_ADD, words[b], 64'd1, 0));
    end
    wait_idle(4000, "snapshot warm-up");
    repeat (20) @(posedge clk_ring);
    ring_read(1, 2, base);
    flits_base = u_net0.flits_sent;

    gen_stop = 0;
    traffic_running++;
    fork
      begin
        for (int n = 0; !gen_stop; n++) begin
          wait_cycles(9);
          if (!gen_stop)
            void'(atomic(0, n % 4, OP_ADD, words[n % 4], 64'(n), 0));
        end
        traffic_running--;
      end
    join_none

    for (int n = 0; n < 36; n++) begin
      repeat (n % 4) @(posedge clk_ring);
      @(negedge clk_ring);
      data_edge = age_edge + 2;
      ring_read(1, 2, value);
      bound = age_flits[(data_edge + 1) % 64] - flits_base;
      if (int'(value - base) > bound)
        fail($sformatf("STATUS0 of node 1 counts %0d requests, %0d flits sent by edge E+1",
                       value - base, bound));
    end
    gen_stop = 1;
    wait_traffic();
    gen_stop = 0;
    wait_idle(8000, "snapshot stream");
    if (value == base)
      fail("STATUS0 of node 1 did not move during the snapshot stream");
  endtask

  // The four partitions are copies of one netlist, so a fence behind a get
  // that waits for host memory takes the same time on each. Before the
  // measured fence each port holds one dirty line, in bank 2.
  task automatic case_fence_ports();
    logic [39:0] line;
    logic [15:0] source;
    realtime     start;
    int          cycles [4];
    int          id;
    for (int p = 0; p < 4; p++) begin
      source = 16'h7E00 + 16'(p);
      line   = fresh_line(1);
      wait_response(atomic_as(p, source, OP_ADD, line, 64'd1));
      wait_response(atomic_as(p, source, OP_ADD, fresh_line(2), 64'd1, 1, 0, 1));
      wait_idle(8000, "fence timing warm-up");
      set_host(100, 300, 300);
      while (clk_port_phase !== 1'b1)
        @(posedge clk_core);
      void'(send(request_as(p, source, OP_GET, fresh_line(0))));
      start = $realtime;
      id = atomic_as(p, source, OP_ADD, line | 40'h8, 64'd2, 1, 0, 1);
      wait_response(id);
      cycles[p] = int'((model.response_time[id] - start) / core_period);
      wait_idle(8000, "fence timing");
      set_host(100, 6, 12);
    end
    if (cycles[1] != cycles[0] || cycles[2] != cycles[0] || cycles[3] != cycles[0])
      fail($sformatf("fence behind a get: %0d %0d %0d %0d clk_core cycles on ports 0 to 3",
                     cycles[0], cycles[1], cycles[2], cycles[3]));
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_basic();
    watchdog_ns = 300000;
    bring_up();
    case_opcodes();
    case_puts_gets();
    case_eviction();
    case_fence_passing();
    measure_latency();
    measure_acceptance();
    flush_all("basic");
  endtask

  task automatic test_workload();
    logic [39:0] address;
    int          start;
    int          count;
    watchdog_ns = 300000;
    bring_up();
    gen_set_span = 128;
    gen_sources  = 4;
    gen_blocks   = 8;

    // Warm the working set
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 8; k++)
          void'(atomic(p, s, OP_ADD, private_block(p, s, k), 64'd1, 0));
    wait_idle(20000, "warm-up");

    // Steady stream of fetching atomics over the four banks
    gen_stop = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      traffic_running++;
      fork
        begin
          int n;
          n = 0;
          while (!gen_stop) begin
            while (partner_queue(port) >= 8 && !gen_stop)
              @(posedge clk_core);
            if (!gen_stop) begin
              request_t    r;
              logic [39:0] base;
              bit [36:0]   word;
              base = private_block(port, (n / 8) % 4, n % 8);
              word = {base[39:5], 2'((n / 32) % 4)};
              r = blank(port, (n / 8) % 4, 4'(OP_ADD + ($urandom_range(99) < 70 ? 0
                                                        : $urandom_range(OP_CSWAP - OP_ADD))),
                        {word, 3'd0});
              r.operand = random_operand(model.current(word));
              r.compare = model.current(word);
              r.fetch   = 1;
              void'(send(r));
              n++;
            end
          end
          traffic_running--;
        end
      join_none
    end
    wait_cycles(600);
    start = model.responses[0] + model.responses[1] + model.responses[2] + model.responses[3];
    wait_cycles(2000);
    count = model.responses[0] + model.responses[1] + model.responses[2] + model.responses[3]
            - start;
    figure_atomics = count / 2;
    gen_stop = 1;
    wait_traffic();
    wait_idle(20000, "steady stream");

    // Sustained mix
    gen_stop               = 0;
    gen_get_percent        = 8;
    gen_put_percent        = 8;
    gen_completion_percent = 10;
    gen_fence_percent      = 1;
    gen_flag_percent       = 1;
    gen_discard_percent    = 1;
    gen_shared_percent     = 0;
    u_events.ready_percent = 90;
    set_host(90, 8, 20);
    traffic_all(400);
    flush_all("workload");
  endtask

  // With +stress: one or two sets per bank, slow partners and link drops
  task automatic test_random();
    bit stress;
    stress      = $test$plusargs("stress");
    watchdog_ns = 600000;
    bring_up();
    setup_shared();
    for (int phase = 0; phase < 3; phase++) begin
      gen_set_span           = phase == 1 ? 2 : 8 << phase;
      gen_blocks             = 8 + 8 * phase;
      gen_sources            = 2 + 2 * phase;
      gen_get_percent        = $urandom_range(5, 20);
      gen_put_percent        = $urandom_range(5, 20);
      gen_fetch_percent      = $urandom_range(30, 90);
      gen_completion_percent = $urandom_range(5, 40);
      gen_fence_percent      = $urandom_range(0, 6);
      gen_shared_percent     = 6;
      set_host($urandom_range(30, 100), $urandom_range(2, 10), $urandom_range(10, 60));
      u_events.ready_percent = $urandom_range(30, 100);
      for (int p = 0; p < 4; p++) begin
        `ON_PARTNER(p, send_percent = $urandom_range(40, 100))
        `ON_PARTNER(p, credit_mode = $urandom_range(2))
        `ON_PARTNER(p, credit_interval = $urandom_range(2, 6))
        `ON_PARTNER(p, credit_percent = $urandom_range(20, 90))
        `ON_PARTNER(p, egress_capacity = $urandom_range(2, 16))
        `ON_PARTNER(p, put_gap = $urandom_range(3))
      end
      if (stress) begin
        gen_set_span       = 1 + phase % 2;
        gen_shared_percent = 12;
        gen_fence_percent  = 8;
        gen_flag_percent   = 6;
        set_host($urandom_range(15, 40), $urandom_range(20, 60), $urandom_range(80, 150));
        u_events.ready_percent = $urandom_range(10, 40);
        for (int p = 0; p < 4; p++) begin
          `ON_PARTNER(p, credit_mode = 1 + $urandom_range(1))
          `ON_PARTNER(p, egress_capacity = $urandom_range(2, 3))
        end
      end
      if (seed % 2 == 0 || stress)
        fork
          begin
            for (int k = 0; k < 3; k++) begin
              wait_cycles($urandom_range(300, 900));
              `ON_PARTNER(k % 4, enable = 0)
              wait_cycles($urandom_range(10, 60));
              `ON_PARTNER(k % 4, enable = 1)
            end
          end
        join_none
      traffic_all(stress ? 200 : 250);
    end
    set_partners(100, 0, 50, 0);
    flush_all("random");
  endtask

  task automatic test_review();
    watchdog_ns = 400000;
    bring_up();
    case_r1();
    case_r2();
    case_r3();
    case_r4();
    case_r5();
    case_flush_eviction();
    case_r11();
    case_r9();
    flush_all("review");
  endtask

  // Each reset alone in mid-traffic, and an access right after it
  task automatic test_resets();
    int id;
    logic [39:0] line;
    watchdog_ns = 500000;
    bring_up();
    gen_fresh              = 1;
    gen_shared_percent     = 0;
    gen_flag_percent       = 0;
    gen_fence_percent      = 2;
    gen_completion_percent = 40;

    // Core reset while host memory owes a read
    set_host(100, 40, 40);
    u_host.stale_hold_cycles = 60;
    u_host.ack_delay_cycles  = 30;
    void'(get(0, 3, fresh_block()));
    start_traffic(60);
    while (u_host.owed_due.size() == 0)
      @(posedge clk_core);
    wait_cycles(20);
    core_reset(24);
    gen_stop = 1;
    wait_traffic();
    gen_stop = 0;
    for (int p = 0; p < 4; p++) begin
      line = fresh_block();
      void'(get(p, 3, line, 1));
      void'(atomic(p, 3, OP_ADD, line | 40'h8, 64'd3, 1, 1));
    end
    wait_links(4000, "core reset recovery");
    wait_idle(8000, "access after the core reset");
    set_host(100, 6, 12);
    u_host.stale_hold_cycles = 0;
    u_host.ack_delay_cycles  = 4;

    // Port reset with a partner holding credits in the middle of a put
    `ON_PARTNER(1, put_gap = 40)
    start_traffic(80, 4'b1101);
    wait_cycles(50);
    void'(put(1, 5, fresh_block(), '1, 1));
    while (!u_net1.put_open)
      @(posedge clk_core);
    wait_cycles(8);
    port_reset(16, 0.2, 0.6);
    `ON_PARTNER(1, put_gap = 0)
    for (int p = 0; p < 4; p++)
      void'(atomic(p, 6, OP_ADD, fresh_block(), 64'd1, 1, 1));
    wait_traffic();
    wait_links(4000, "port reset recovery");
    wait_idle(8000, "access after the port reset");
    resolve_uncertain();

    // The partner drops its link between the flits of a put
    `ON_PARTNER(2, put_gap = 40)
    `ON_PARTNER(2, drop_in_put = 1)
    void'(put(2, 5, fresh_block(), '1, 1));
    while (!u_net2.put_open)
      @(posedge clk_core);
    wait_cycles(6);
    `ON_PARTNER(2, enable = 0)
    wait_cycles(30);
    `ON_PARTNER(2, put_gap = 0)
    `ON_PARTNER(2, drop_in_put = 0)
    `ON_PARTNER(2, enable = 1)
    for (int n = 0; n < 4; n++)
      void'(atomic(2, 6, OP_ADD, fresh_block(), 64'd1, 1, 1));
    wait_links(4000, "link drop by the partner");
    wait_idle(8000, "access after the partner's link drop");

    // Event reset in mid-traffic, ready at the first edge after it
    u_events.ready_percent = 60;
    start_traffic(80);
    wait_cycles(150);
    event_reset(10, 0.7, 0.3);
    u_events.ready_percent = 100;
    wait_traffic();
    wait_idle(8000, "event reset");

    // Ring reset in mid-traffic, with scratch writes in flight
    for (int n = 0; n <= 4; n++)
      ring_expect(1, n, 1, 32'h1234_0000 + n, 32'h1234_0000 + n, "scratch write");
    start_traffic(60);
    wait_cycles(100);
    for (int n = 0; n < 6; n++) begin
      void'(u_ring.push_word({8'h80 | 8'(n % 5), 8'd1, 16'd0}));
      void'(u_ring.push_word(32'h7777_0000 + n));
    end
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n     = 0;
    u_ring.relaxed = 1;
    u_ring.drop_flight();
    repeat (5) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1;
    repeat (3) @(posedge clk_ring);
    u_ring.relaxed = 0;
    for (int n = 0; n <= 4; n++)
      ring_expect(0, n, 1, 32'h5555_AAAA, 32'h0, "scratch after the ring reset");
    wait_traffic();
    wait_idle(8000, "ring reset");

    // Core reset in mid-traffic with random ready
    start_traffic(100);
    wait_cycles(200);
    core_reset(40);
    gen_stop = 1;
    wait_traffic();
    gen_stop = 0;
    start_traffic(30);
    wait_traffic();
    wait_links(4000, "second core reset recovery");
    wait_idle(8000, "traffic after the second core reset");
    flush_all("resets");
  endtask

  // Port and event resets at points spread over a clk_core period
  task automatic test_sweep();
    real offset_assert;
    real offset_release;
    watchdog_ns = 500000;
    bring_up();
    gen_fresh              = 1;
    gen_shared_percent     = 0;
    gen_flag_percent       = 0;
    gen_completion_percent = 50;
    u_events.ready_percent = 70;
    for (int k = 0; k < 8; k++) begin
      offset_assert  = core_period * k / 8.0;
      offset_release = core_period * ((3 * k + 1) % 8) / 8.0;
      gen_stop = 0;
      start_traffic(1000);
      wait_cycles(60 + 13 * k);
      port_reset(6 + k, offset_assert, offset_release);
      wait_links(4000, "port reset in the sweep");
      wait_cycles(20 + 5 * k);
      event_reset(2 + k % 3, offset_release, offset_assert);
      wait_cycles(80);
      gen_stop = 1;
      wait_traffic();
      wait_idle(8000, "sweep step");
      resolve_uncertain();
    end
    gen_stop = 0;
    flush_all("sweep");
  endtask

  // Corner cases of the operations, the cache and the port's buffers, and
  // puts cut by port resets
  task automatic test_directed();
    watchdog_ns = 300000;
    bring_up();
    case_operations();
    case_replacement();
    case_address_zero();
    case_egress_full();
    case_source_table();
    case_fence_behind_miss();
    case_mixed("traffic before the port resets");
    case_put_resets();
    case_mixed("traffic after the port resets");
    case_status_age();
    case_fence_ports();
    flush_all("directed");
  endtask

  // The mode pins are static, so scan mode is set before the first clock
  // edge. Every divided clock is then clk_core, and both phases stay high.
  task automatic test_scan();
    watchdog_ns = 100000;
    scan_mode = 1;
    bring_up();
    case_mixed("traffic in scan mode");
    case_address_zero();
    flush_all("scan mode");
  endtask

  // Ring registers and counters
  task automatic test_ring();
    logic [31:0] value;
    int          requests [4];
    int          id;
    watchdog_ns = 400000;
    bring_up();
    wait_idle(1000, "bring-up");
    repeat (20) @(posedge clk_ring);

    // Identity, scratch, unknown addresses and other nodes
    for (int n = 0; n <= 4; n++) begin
      ring_expect(0, n, 0, 32'hFFFF_FFFF, 32'h4D52_0000 + n, "ID");
      ring_expect(0, n, 1, 32'h0, 32'h0, "scratch after reset");
      ring_expect(1, n, 1, 32'hA5A5_0000 | n, 32'hA5A5_0000 | n, "scratch write");
      ring_expect(0, n, 7, 32'h1234_5678, 32'h0, "unknown address");
      ring_expect(1, n, 9, 32'h1234_5678, 32'h0, "write of an unknown address");
    end
    for (int n = 0; n <= 4; n++)
      ring_expect(0, n, 1, 32'h0, 32'hA5A5_0000 | n, "scratch read back");
    for (int n = 5; n <= 7; n++)
      ring_expect(0, n, 1, 32'h0BAD_F00D, 32'h0BAD_F00D, "no such node");

    // A word already done passes every node
    begin
      logic [31:0] header_out;
      logic [31:0] data_out;
      bit          returned;
      int          first;
      int          second;
      first  = u_ring.push_word(32'h4100_0100);
      second = u_ring.push_word(32'h7777_7777);
      repeat (14) @(posedge clk_ring);
      if (!u_ring.returned.exists(second) || u_ring.returned[first] !== 32'h4100_0100
          || u_ring.returned[second] !== 32'h7777_7777)
        fail("ring word with done set was changed");
    end

    // Back-to-back accesses
    for (int n = 0; n < 10; n++) begin
      logic [31:0] header;
      header = {1'b1, 4'b0, 3'(n % 5), 8'd1, 16'd0};
      void'(u_ring.push_word(header));
      void'(u_ring.push_word(32'hC0DE_0000 + n));
    end
    repeat (40) @(posedge clk_ring);
    for (int n = 5; n < 10; n++)
      ring_expect(0, n % 5, 1, 32'h0, 32'hC0DE_0000 + n, "back-to-back write");

    // Counters after known traffic
    ring_expect(0, 0, 2, 32'h0, 32'h0, "records prior traffic");
    ring_expect(0, 0, 3, 32'h0, 32'h0, "host requests prior traffic");
    for (int n = 1; n <= 4; n++) begin
      ring_expect(0, n, 2, 32'h0, 32'h0, "bank requests prior traffic");
      ring_expect(0, n, 3, 32'h0, 32'h0, "operations in flight prior traffic");
    end
    requests = '{0, 0, 0, 0};
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 10 + 3 * p; n++) begin
        case (n % 5)
          0: void'(get(p, n % 3, fresh_block(), n % 2));
          1: void'(put(p, n % 3, fresh_block(), '1, 1));
          default: void'(atomic(p, n % 3, OP_ADD, fresh_block(), 64'(n), n % 2, n % 2));
        endcase
        requests[p]++;
      end
    wait_idle(8000, "counted traffic");
    repeat (24) @(posedge clk_ring);
    ring_expect(0, 0, 2, 32'h0, 32'(records_accepted), "records accepted");
    ring_expect(0, 0, 3, 32'h0, 32'(u_host.accepted - host_base), "host requests accepted");
    for (int n = 1; n <= 4; n++) begin
      ring_expect(0, n, 2, 32'h0, 32'(requests[n - 1]), "requests sent to the banks");
      ring_expect(0, n, 3, 32'h0, 32'h0, "operations in flight");
    end

    // Reads during traffic stay within their window
    start_traffic(150);
    for (int n = 0; n < 8; n++) begin
      int low;
      low = record_history[(ring_edges + 64 - 20) % 64];
      ring_read(0, 2, value);
      if (value < low || value > records_accepted)
        fail($sformatf("STATUS0 %0d outside %0d to %0d", value, low, records_accepted));
      ring_read(1 + n % 4, 3, value);
      if (value > 64)
        fail($sformatf("node %0d reports %0d operations in flight", 1 + n % 4, value));
    end
    wait_traffic();
    wait_idle(8000, "traffic with ring reads");

    // Counters clear on a core reset, the scratch stays
    core_reset(20);
    wait_links(4000, "core reset");
    repeat (24) @(posedge clk_ring);
    ring_expect(0, 0, 3, 32'h0, 32'(u_host.accepted - host_base), "host requests after reset");
    ring_expect(0, 2, 2, 32'h0, 32'h0, "bank requests after reset");
    ring_expect(0, 3, 1, 32'h0, 32'hC0DE_0008, "scratch kept over a core reset");
    flush_all("ring");

    // Scan mode holds both phases high
    wait_cycles(20);
    phase_check_on = 0;
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, monitor_enable = 0)
    u_events.monitor_enable = 0;
    core_clock_on  = 0;
    #(core_period * 3);
    scan_mode = 1;
    core_clock_on = 1;
    wait_cycles(4);
    for (int c = 0; c < 12; c++) begin
      @(posedge clk_core);
      if (clk_port_phase !== 1'b1 || clk_evt_phase !== 1'b1)
        fail("phase outputs not high in scan mode");
    end
  endtask

  // The ordinary release, then each synchronizer one clk_core cycle late
  task automatic test_phase_race();
    watchdog_ns    = 60000;
    phase_exact_on = 1;
    phase_trace    = 1;
    phase_label    = "together";
    bring_up();
    if (phase_checks != 1) begin
      fail("no phase check after bring-up, so the probe is not in this build and neither late order ran");
      return;
    end

    sync_late   = SYNC_CORE_LATE;
    phase_label = "top late";
    core_reset(12);
    wait (phase_checks == 2);
    wait_links(4000, "recovery with the top's synchronizer late");
    sync_late   = SYNC_GEN_LATE;
    phase_label = "generator late";
    core_reset(12);
    wait (phase_checks == 3);
    wait_links(4000, "recovery with the generator's synchronizer late");
    sync_late = SYNC_TOGETHER;

    traffic_all(8);
    wait_idle(8000, "traffic after the late releases");
  endtask

  // Every reset asserted while the unit is idle, then each released at the
  // given clk_core cycle, counted from the first possible release
  task automatic reset_in_order(input string name, input int core_at, input int port_at,
                                input int evt_at, input int ring_at);
    int errors_before;
    wait_idle(8000, {"idle before the release order ", name});
    errors_before = total_errors();
    phase_label   = name;

    @(negedge clk_core);
    #0.1;
    rst_core_n = 0;
    rst_port_n = 0;
    rst_evt_n  = 0;
    rst_ring_n = 0;
    core_resets++;
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, clear_queue())
    model.core_reset_begin();
    foreach (model.history[word])
      model.resync(word, u_host.peek_word(word));
    model.port_reset(down_count);
    port_window      = '{1, 1, 1, 1};
    records_accepted = 0;
    host_base        = u_host.accepted;
    u_ring.relaxed   = 1;
    u_ring.drop_flight();
    wait_cycles(20);

    fork
      begin
        wait_cycles(core_at);
        @(negedge clk_core);
        rst_core_n = 1;
      end
      begin
        wait_cycles(port_at);
        @(negedge clk_core);
        rst_port_n        = 1;
        port_release_time = $realtime;
      end
      begin
        wait_cycles(evt_at);
        @(negedge clk_core);
        rst_evt_n = 1;
      end
      begin
        wait_cycles(ring_at);
        @(negedge clk_ring);
        rst_ring_n = 1;
        repeat (3) @(posedge clk_ring);
        u_ring.relaxed = 0;
      end
    join

    // Traffic, completion records and a ring access after the release
    wait_links(4000, {"links after the release order ", name});
    traffic_all(8);
    wait_idle(8000, {"traffic after the release order ", name});
    ring_expect(0, 0, 0, 32'hFFFF_FFFF, 32'h4D52_0000, {"ring ID after the release order ", name});
    if (total_errors() == errors_before)
      $display("reset order %s: pass at core cycle %0d", name, core_cycle);
    else
      $display("reset order %s: FAIL, %0d errors, at core cycle %0d", name,
               total_errors() - errors_before, core_cycle);
  endtask

  // Orders of release that bring-up does not use
  task automatic test_reset_order();
    watchdog_ns    = 100000;
    phase_exact_on = 1;
    gen_fresh      = 1;
    bring_up();
    reset_in_order("core first, port and event 12 cycles later", 0, 12, 12, 0);
    reset_in_order("core first, event 6 cycles later, port 60", 0, 60, 6, 0);
    reset_in_order("core first, port 6 cycles later, event 60", 0, 6, 60, 0);
    reset_in_order("port and event, core 1 cycle later, ring 240 cycles later", 1, 0, 0, 240);
    flush_all("reset order");
    if (phase_checks != 5)
      fail($sformatf("the probe checked the phases after %0d of 5 core resets", phase_checks));
  endtask

  // =========================================================================
  // Link cases
  // =========================================================================

  // Edges at which each port drove link_up low
  int link_low_edges [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    logic [3:0] links;
    links = link_pins();
    if (clk_port_phase === 1'b1)
      for (int p = 0; p < 4; p++)
        if (links[p] !== 1'b1)
          link_low_edges[p]++;
  end

  function automatic int partner_flit_drops(input int port);
    case (port)
      0:       return u_net0.flit_drops;
      1:       return u_net1.flit_drops;
      2:       return u_net2.flit_drops;
      default: return u_net3.flit_drops;
    endcase
  endfunction

  function automatic int partner_short_drops(input int port);
    case (port)
      0:       return u_net0.short_drops;
      1:       return u_net1.short_drops;
      2:       return u_net2.short_drops;
      default: return u_net3.short_drops;
    endcase
  endfunction

  function automatic int partner_budget(input int port);
    case (port)
      0:       return u_net0.credit_budget;
      1:       return u_net1.credit_budget;
      2:       return u_net2.credit_budget;
      default: return u_net3.credit_budget;
    endcase
  endfunction

  function automatic bit partner_down_by_port(input int port);
    case (port)
      0:       return u_net0.down_by_port;
      1:       return u_net1.down_by_port;
      2:       return u_net2.down_by_port;
      default: return u_net3.down_by_port;
    endcase
  endfunction

  // A case runs after bring-up or after an earlier test of the same run
  task automatic link_begin(input longint budget_ns);
    if (!brought_up)
      bring_up();
    watchdog_ns = longint'($realtime) + budget_ns;
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, link_defaults())
    set_host(100, 6, 12);
    u_events.ready_percent = 100;
    wait_links(4000, test_name);
    wait_idle(20000, "idle before the link case");
  endtask

  task automatic wait_port_link(input int port, input int limit, input string what);
    for (int c = 0; c < limit; c++) begin
      if (link_state[port])
        return;
      @(posedge clk_core);
    end
    fatal($sformatf("%s: link of port %0d not up after %0d cycles", what, port, limit));
  endtask

  // Both sides clear their counts, and the partner grants nothing after
  task automatic clear_egress_credits(input int port);
    `ON_PARTNER(port, credit_budget = 0)
    `ON_PARTNER(port, enable = 0)
    wait_cycles(16);
    `ON_PARTNER(port, enable = 1)
    wait_port_link(port, 400, "credits cleared");
    wait_cycles(16);
  endtask

  // Waits for a response without stopping the run. A response that does not
  // come is reported, and its request is dropped from the model so that the
  // remaining trials are judged alone.
  function automatic void give_up(input int id);
    model.set_state(id, VOID);
  endfunction

  task automatic expect_response(input int id, input int limit, input string what,
                                 output bit seen);
    seen = 0;
    for (int c = 0; c < limit; c++) begin
      if (model.response_seen[id]) begin
        seen = 1;
        wait_cycles(8);
        return;
      end
      @(posedge clk_core);
    end
    fail($sformatf("%s: no response for port %0d tag %h in %0d cycles", what,
                   model.request[id].port, model.request[id].tag, limit));
    give_up(id);
  endtask

  // Lines that hit, one for each port and bank
  function automatic logic [39:0] link_line(input int port, input int bank);
    return address_of(REGION_DIRECT, 800 + port, 20 + 4 * port + bank, bank, 0);
  endfunction

  task automatic warm_link_lines();
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        void'(atomic(p, 9, OP_ADD, link_line(p, b), 64'd1, 0));
    wait_idle(8000, "link lines warmed");
  endtask

  // -------------------------------------------------------------------------
  // Response flits sampled at a drop of peer_up
  // -------------------------------------------------------------------------

  // Kind 0: a fetching ADD. Kind 1: a get cut after its header. Kind 2: a get
  // whose header is sampled with the link down.
  task automatic link_flit_trial(input int kind, input int trial, output bit sent_again);
    int    port;
    int    id;
    int    drops;
    int    low_cycles;
    string what;
    port = trial % 4;
    what = $sformatf("%s trial %0d", kind == 0 ? "fetching ADD" : kind == 1 ? "get cut after its header"
                                     : "get header at the drop", trial);
    sent_again = 0;
    clear_egress_credits(port);

    // The response waits in the egress buffer
    if (kind == 0)
      id = atomic(port, 9, OP_ADD, link_line(port, (trial / 4 + kind) % 4), random_word());
    else
      id = get(port, 9, link_line(port, (trial / 4 + kind) % 4));
    wait_cycles(80);
    if (model.response_seen[id])
      fail($sformatf("%s: response left port %0d without a credit", what, port));

    // Credits for one packet, and peer_up low in the cycle of the chosen flit
    drops = partner_flit_drops(port);
    `ON_PARTNER(port, drop_on_flit = kind == 1 ? 2 : 1)
    `ON_PARTNER(port, credit_budget = kind == 0 ? 1 : 2)
    for (int c = 0; c < 400 && partner_flit_drops(port) == drops; c++)
      @(posedge clk_core);
    `ON_PARTNER(port, drop_on_flit = 0)
    if (partner_flit_drops(port) == drops) begin
      fail($sformatf("%s: port %0d sent no flit on its credits", what, port));
      `ON_PARTNER(port, enable = 1)
      `ON_PARTNER(port, credit_budget = -1)
      give_up(id);
      return;
    end
    wait_cycles(4);
    if (!model.resend_ok[id])
      fail($sformatf("%s: the flit on port %0d was not sampled with the link down", what, port));

    // Up again after 20 to 60 cycles, credits from the fourth cycle on
    low_cycles = $urandom_range(20, 60);
    wait_cycles(2 * low_cycles);
    `ON_PARTNER(port, egress_start = 3)
    `ON_PARTNER(port, credit_budget = -1)
    `ON_PARTNER(port, enable = 1)
    expect_response(id, 2000, what, sent_again);
    if (verbose)
      $display("%t %s: port %0d down %0d cycles, response %s", $realtime, what, port, low_cycles,
               sent_again ? "sent again" : "lost");
  endtask

  task automatic test_link_drop_response();
    int again [3];
    bit seen;
    error_limit = 80;
    link_begin(200000);
    warm_link_lines();
    for (int kind = 0; kind < 3; kind++) begin
      again[kind] = 0;
      for (int trial = 0; trial < 8; trial++) begin
        link_flit_trial(kind, trial, seen);
        again[kind] += seen;
      end
    end
    $display("link_drop_response: sent again %0d of 8 fetching ADDs, %0d of 8 cut gets, %0d of 8 gets with the header dropped",
             again[0], again[1], again[2]);
    wait_idle(8000, "link_drop_response");
    model.check_requests();
  endtask

  // -------------------------------------------------------------------------
  // Drops of peer_up for one cycle
  // -------------------------------------------------------------------------

  task automatic test_link_short_drop();
    int          drops;
    int          answered;
    int          first;
    logic [39:0] line;
    error_limit = 200;
    link_begin(200000);
    for (int p = 0; p < 4; p++) begin
      first = model.request.size();
      drops = partner_short_drops(p);

      // Gets, fetching atomics and puts of four sources, over the four banks
      for (int n = 0; n < 60; n++) begin
        line = link_line(p, n % 4) | 40'((n / 4) % 4 << 3);
        case ($urandom_range(9))
          0, 1, 2, 3: void'(get(p, n % 4, line));
          4:          void'(put(p, n % 4, line & ~40'h1F, $urandom | 32'h1));
          default:    void'(atomic(p, n % 4, OP_ADD, line, random_word()));
        endcase
      end

      // Four one-cycle drops while the stream runs
      for (int k = 0; k < 4; k++) begin
        wait_cycles($urandom_range(16, 60));
        `ON_PARTNER(p, short_drop = 1)
        for (int c = 0; c < 200 && partner_short_drops(p) == drops + k; c++)
          @(posedge clk_core);
      end
      if (partner_short_drops(p) != drops + 4)
        fail($sformatf("port %0d: %0d of 4 one-cycle drops made", p,
                       partner_short_drops(p) - drops));
      wait_idle(8000, $sformatf("requests of port %0d around one-cycle drops", p));
      answered = 0;
      for (int id = first; id < model.request.size(); id++)
        if (!model.want_response[id] || model.response_seen[id])
          answered++;
      $display("link_short_drop: port %0d, %0d one-cycle drops, %0d of %0d requests done",
               p, partner_short_drops(p) - drops, answered, model.request.size() - first);
    end
    model.check_requests();
  endtask

  // -------------------------------------------------------------------------
  // Short port reset pulses while the partner grants in every cycle
  // -------------------------------------------------------------------------

  task automatic test_link_port_pulse();
    int          downs [4];
    int          low_before [4];
    int          ids [4];
    bit          taken [4];
    int          pulses_taken;
    int          ports_taken;
    int          one_edge;
    int          leaks;
    real         offset;
    real         width;
    bit          seen;
    error_limit = 400;
    link_begin(300000);
    warm_link_lines();
    pulses_taken = 0;
    ports_taken  = 0;
    one_edge     = 0;
    leaks        = 0;
    for (int trial = 0; trial < 24; trial++) begin

      // Credits in every cycle while the link is up, none after a drop
      for (int p = 0; p < 4; p++) begin
        `ON_PARTNER(p, egress_capacity = 200)
        `ON_PARTNER(p, credit_budget = -1)
        `ON_PARTNER(p, stop_on_down = 1)
        downs[p]      = down_count[p];
        low_before[p] = link_low_edges[p];
      end
      wait_cycles(2 * $urandom_range(20, 80));

      // A pulse of 0.5 to 3.5 clk_core cycles at any point of the cycle
      offset = core_period * $urandom_range(0, 99) / 100.0;
      width  = core_period * (0.5 + 3.0 * $urandom_range(0, 100) / 100.0);
      @(posedge clk_core);
      #(offset);
      rst_port_n = 0;
      #(width);
      rst_port_n = 1;
      wait_cycles(40);
      wait_links(4000, "links after a port reset pulse");
      wait_cycles(16);

      // One fetching ADD on each port, which may leave only where no drop
      // cleared the partner's count
      for (int p = 0; p < 4; p++) begin
        taken[p] = down_count[p] != downs[p];
        if (taken[p] && !partner_down_by_port(p))
          fail($sformatf("pulse %0d: port %0d link went down by peer_up", trial, p));
        if (taken[p] && link_low_edges[p] - low_before[p] == 1)
          one_edge++;
        ports_taken += taken[p];
        ids[p] = atomic(p, 10, OP_ADD, link_line(p, trial % 4), random_word());
      end
      pulses_taken += taken[0] | taken[1] | taken[2] | taken[3];
      wait_cycles(120);
      for (int p = 0; p < 4; p++)
        if (taken[p] && model.response_seen[ids[p]]) begin
          leaks++;
          fail($sformatf("pulse %0d (%0.2f ns wide, %0.2f ns into the cycle): port %0d sent a response with no credit granted since its link went down",
                         trial, width, offset, p));
        end
      for (int p = 0; p < 4; p++) begin
        `ON_PARTNER(p, stop_on_down = 0)
        `ON_PARTNER(p, credit_budget = -1)
      end
      for (int p = 0; p < 4; p++)
        expect_response(ids[p], 2000, $sformatf("pulse %0d", trial), seen);
      if (verbose)
        $display("%t pulse %0d: %0.2f ns wide, %0.2f ns into the cycle, ports taken %b", $realtime,
                 trial, width, offset, {taken[3], taken[2], taken[1], taken[0]});
    end
    $display("link_port_pulse: 24 pulses, %0d taken by a port, %0d port resets, %0d with link_up low at one edge",
             pulses_taken, ports_taken, one_edge);
    $display("link_port_pulse: %0d of %0d port resets followed by a response with no credit granted",
             leaks, ports_taken);
    if (pulses_taken == 0)
      fail("no port took a pulse");
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, link_defaults())
    wait_idle(8000, "link_port_pulse");
    model.check_requests();
  endtask

  // -------------------------------------------------------------------------
  // Egress credits held ahead
  // -------------------------------------------------------------------------

  task automatic link_credit_round(input int count);
    int base [4];
    int left [4];
    bit short;
    for (int p = 0; p < 4; p++)
      clear_egress_credits(p);

    // count credits per port, one per cycle, then none
    for (int p = 0; p < 4; p++) begin
      `ON_PARTNER(p, egress_capacity = 1 << 20)
      `ON_PARTNER(p, credit_budget = count)
    end
    for (int c = 0; c < 2 * count + 400; c++) begin
      if (partner_budget(0) == 0 && partner_budget(1) == 0 && partner_budget(2) == 0
          && partner_budget(3) == 0)
        break;
      @(posedge clk_core);
    end
    wait_cycles(8);
    for (int p = 0; p < 4; p++)
      if (egress_held(p) != count)
        fail($sformatf("%0d credits: port %0d holds %0d", count, p, egress_held(p)));

    // count fetching ADDs per port over four sources and banks
    for (int p = 0; p < 4; p++) begin
      base[p] = model.responses[p];
      for (int n = 0; n < count; n++)
        void'(atomic(p, n % 4, OP_ADD, link_line(p, n % 4) | 40'((n / 4) % 4 << 3),
                     64'(n + 1)));
    end
    for (int c = 0; c < 4 * count + 2000; c++) begin
      short = 0;
      for (int p = 0; p < 4; p++)
        if (model.responses[p] - base[p] < count)
          short = 1;
      if (!short)
        break;
      @(posedge clk_core);
    end
    for (int p = 0; p < 4; p++)
      left[p] = model.responses[p] - base[p];
    $display("link_credit_depth: %0d credits, responses sent on ports 0 to 3: %0d %0d %0d %0d",
             count, left[0], left[1], left[2], left[3]);

    // Where responses wait, a drop clears both counts and the partner
    // grants as usual, so that the next round starts clean
    for (int p = 0; p < 4; p++) begin
      if (left[p] < count) begin
        fail($sformatf("%0d credits: port %0d sent %0d of %0d responses", count, p, left[p],
                       count));
        `ON_PARTNER(p, enable = 0)
      end
      `ON_PARTNER(p, egress_capacity = 16)
      `ON_PARTNER(p, credit_budget = -1)
    end
    wait_cycles(16);
    for (int p = 0; p < 4; p++)
      `ON_PARTNER(p, enable = 1)
    wait_idle(4 * count + 8000, $sformatf("responses of the %0d credit round", count));
  endtask

  task automatic test_link_credit_depth();
    int counts [$];
    link_begin(400000);
    warm_link_lines();
    counts = '{256, 300, 1200};
    foreach (counts[i])
      link_credit_round(counts[i]);
    model.check_requests();
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  // Each test runs in an initial process of its own, which the run below
  // starts by number and waits for. The tasks that a process calls are
  // expanded into its code, so a single process holding every test compiled
  // to one function of about 276,000 lines of C++, which took over half an
  // hour to compile; split by test, the bench compiles in about a minute.
  int test_start = 0;
  int test_done  = 0;

`define TEST_PROCESS(NUMBER, TEST) \
  initial forever begin \
    wait (test_start == NUMBER); \
    TEST(); \
    test_done = NUMBER; \
    wait (test_start != NUMBER); \
  end

  `TEST_PROCESS(1, test_basic)
  `TEST_PROCESS(2, test_workload)
  `TEST_PROCESS(3, test_random)
  `TEST_PROCESS(4, test_review)
  `TEST_PROCESS(5, test_resets)
  `TEST_PROCESS(6, test_sweep)
  `TEST_PROCESS(7, test_ring)
  `TEST_PROCESS(8, test_directed)
  `TEST_PROCESS(9, test_scan)
  `TEST_PROCESS(10, test_phase_race)
  `TEST_PROCESS(11, test_reset_order)
  `TEST_PROCESS(12, test_link_drop_response)
  `TEST_PROCESS(13, test_link_short_drop)
  `TEST_PROCESS(14, test_link_port_pulse)
  `TEST_PROCESS(15, test_link_credit_depth)

  initial begin
    model = new();
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // The ring clock drifts against clk_core, by a seed-dependent amount within 1%
    ring_period = 10.0 * (1.0 + 0.001 * ((seed - 1) % 9));
    $display("test %s seed %0d clk_core %0.3f ns clk_ring %0.3f ns", test_name, seed, core_period,
             ring_period);

    // A comma-separated list runs its tests in turn
    begin
      string names [$];
      int    start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[n]) begin
        int number;
        case (names[n])
          "basic":              number = 1;
          "workload":           number = 2;
          "random":             number = 3;
          "review":             number = 4;
          "resets":             number = 5;
          "sweep":              number = 6;
          "ring":               number = 7;
          "directed":           number = 8;
          "scan":               number = 9;
          "phase_race":         number = 10;
          "reset_order":        number = 11;
          "link_drop_response": number = 12;
          "link_short_drop":    number = 13;
          "link_port_pulse":    number = 14;
          "link_credit_depth":  number = 15;
          default:              fatal($sformatf("unknown test %s", names[n]));
        endcase
        test_start = number;
        wait (test_done == number);
        test_start = 0;
        test_done = 0;
      end
    end
    finish_run(1);
  end

endmodule
