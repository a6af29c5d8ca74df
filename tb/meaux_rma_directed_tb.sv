// ---------------------------------------------------------------------------
// meaux_rma_directed_tb.sv : directed top-level testbench for corner cases
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`define ON_PORT(PORT, ACTION) \
  case (PORT) \
    0:       u_net0.ACTION; \
    1:       u_net1.ACTION; \
    2:       u_net2.ACTION; \
    default: u_net3.ACTION; \
  endcase

module meaux_rma_directed_tb;

  import rma_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  real  core_period   = 1.111;
  real  core_high     = 0.556;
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
      #5.0;
      clk_ring = 0;
      #5.0;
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

  logic [3:0]         in_valid;
  logic [3:0][255:0]  in_data;
  logic [3:0]         in_credit;
  logic [3:0]         out_valid;
  logic [3:0][255:0]  out_data;
  logic [3:0]         out_credit;
  logic [3:0]         link_up;
  logic [3:0]         peer_up;

  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;
  logic         clk_port_phase;
  logic         clk_evt_phase;

  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data  = '0;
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
    .net0_in_valid    (in_valid[0]),
    .net0_in_data     (in_data[0]),
    .net0_in_credit   (in_credit[0]),
    .net0_out_valid   (out_valid[0]),
    .net0_out_data    (out_data[0]),
    .net0_out_credit  (out_credit[0]),
    .net0_link_up     (link_up[0]),
    .net0_peer_up     (peer_up[0]),
    .net1_in_valid    (in_valid[1]),
    .net1_in_data     (in_data[1]),
    .net1_in_credit   (in_credit[1]),
    .net1_out_valid   (out_valid[1]),
    .net1_out_data    (out_data[1]),
    .net1_out_credit  (out_credit[1]),
    .net1_link_up     (link_up[1]),
    .net1_peer_up     (peer_up[1]),
    .net2_in_valid    (in_valid[2]),
    .net2_in_data     (in_data[2]),
    .net2_in_credit   (in_credit[2]),
    .net2_out_valid   (out_valid[2]),
    .net2_out_data    (out_data[2]),
    .net2_out_credit  (out_credit[2]),
    .net2_link_up     (link_up[2]),
    .net2_peer_up     (peer_up[2]),
    .net3_in_valid    (in_valid[3]),
    .net3_in_data     (in_data[3]),
    .net3_in_credit   (in_credit[3]),
    .net3_out_valid   (out_valid[3]),
    .net3_out_data    (out_data[3]),
    .net3_out_credit  (out_credit[3]),
    .net3_link_up     (link_up[3]),
    .net3_peer_up     (peer_up[3]),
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
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .in_credit  (in_credit[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_credit (out_credit[0]),
    .link_up    (link_up[0]),
    .peer_up    (peer_up[0])
  );

  rma_transport_partner u_net1 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .in_credit  (in_credit[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_credit (out_credit[1]),
    .link_up    (link_up[1]),
    .peer_up    (peer_up[1])
  );

  rma_transport_partner u_net2 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (in_valid[2]),
    .in_data    (in_data[2]),
    .in_credit  (in_credit[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_credit (out_credit[2]),
    .link_up    (link_up[2]),
    .peer_up    (peer_up[2])
  );

  rma_transport_partner u_net3 (
    .clk_core   (clk_core),
    .port_phase (clk_port_phase),
    .in_valid   (in_valid[3]),
    .in_data    (in_data[3]),
    .in_credit  (in_credit[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_credit (out_credit[3]),
    .link_up    (link_up[3]),
    .peer_up    (peer_up[3])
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

  // =========================================================================
  // Bench state
  // =========================================================================

  localparam int ERROR_LIMIT    = 20;
  localparam int REGION_ZERO    = 0;
  localparam int REGION_COMPARE = 11;
  localparam int REGION_LRU     = 12;
  localparam int REGION_FRESH   = 13;

  string  test_name      = "directed";
  int     seed           = 1;
  bit     verbose        = 0;
  longint watchdog_ns    = 200000;
  bit     monitors_on    = 0;
  int     bench_errors   = 0;
  string  bench_text [$];
  longint core_cycle     = 0;

  // Expected responses and records, by port and tag
  logic [255:0] expected_header [int];
  logic [255:0] expected_data   [int];
  logic [127:0] expected_record [int];
  bit           answered        [int];
  int           responses_seen  = 0;
  int           records_seen    = 0;
  int           next_tag [4]    = '{0, 0, 0, 0};
  int           get_data_key [4] = '{-1, -1, -1, -1};

  // Words as the unit must hold them, and host writes in order
  logic [63:0]  word_value [bit [36:0]];
  logic [33:0]  write_block [$];
  logic [63:0]  write_enable [$];
  logic [511:0] write_block_data [$];

  // Puts that a reset may drop whole
  bit [34:0]    either_line [$];
  logic [255:0] either_before [$];
  logic [255:0] either_after [$];

  // Address allocation
  int           fresh_count [4] = '{0, 0, 0, 0};
  int           steps_running   = 0;

  // =========================================================================
  // Errors and the end of a run
  // =========================================================================

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_text.size() < 40)
      bench_text.push_back($sformatf("%0t %s", $realtime, text));
  endfunction

  function automatic int partner_errors();
    return u_host.errors + u_net0.errors + u_net1.errors + u_net2.errors + u_net3.errors
         + u_events.errors;
  endfunction

  task automatic finish_run(input bit completed);
    int errors;
    errors = bench_errors + partner_errors();
    foreach (bench_text[i])          $display("ERROR bench: %s", bench_text[i]);
    foreach (u_host.error_text[i])   $display("ERROR %s", u_host.error_text[i]);
    foreach (u_net0.error_text[i])   $display("ERROR port 0 %s", u_net0.error_text[i]);
    foreach (u_net1.error_text[i])   $display("ERROR port 1 %s", u_net1.error_text[i]);
    foreach (u_net2.error_text[i])   $display("ERROR port 2 %s", u_net2.error_text[i]);
    foreach (u_net3.error_text[i])   $display("ERROR port 3 %s", u_net3.error_text[i]);
    foreach (u_events.error_text[i]) $display("ERROR %s", u_events.error_text[i]);
    $display("%s: %0d core cycles, %0d responses, %0d records, %0d host requests",
             test_name, core_cycle, responses_seen, records_seen, u_host.accepted);
    if (errors == 0 && completed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors%s", test_name, errors,
               completed ? "" : ", the run stopped early");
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
  // Requests and their expected results
  // =========================================================================

  function automatic int key_of(input int port, input logic [15:0] tag);
    return (port << 16) | int'(tag);
  endfunction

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

  // Sets of the replacement case stay empty until it runs
  function automatic bit replacement_set(input int set);
    return set % 8 == (set / 8) % 8 || set % 8 == (set / 8 + 7) % 8;
  endfunction

  function automatic logic [39:0] fresh_line(input int bank);
    int n;
    int set;
    do begin
      n   = fresh_count[bank]++;
      set = n % 128;
    end while (replacement_set(set));
    return address_of(REGION_FRESH, n / 128, set, bank, 0);
  endfunction

  function automatic logic [63:0] word_now(input bit [36:0] word);
    if (!word_value.exists(word))
      word_value[word] = u_host.peek_word(word);
    return word_value[word];
  endfunction

  function automatic logic [63:0] apply(input logic [3:0] opcode, input logic [63:0] old,
                                        input logic [63:0] operand, input logic [63:0] compare);
    case (opcode)
      OP_ADD:   return old + operand;
      OP_AND:   return old & operand;
      OP_OR:    return old | operand;
      OP_XOR:   return old ^ operand;
      OP_SMIN:  return $signed(operand) < $signed(old) ? operand : old;
      OP_SMAX:  return $signed(operand) > $signed(old) ? operand : old;
      OP_UMIN:  return operand < old ? operand : old;
      OP_UMAX:  return operand > old ? operand : old;
      OP_SWAP:  return operand;
      OP_CSWAP: return old == compare ? operand : old;
      default:  return old;
    endcase
  endfunction

  typedef struct {
    int           port;
    logic [15:0]  source;
    logic [15:0]  tag;
    logic [3:0]   opcode;
    logic [39:0]  address;
    logic [63:0]  operand;
    logic [63:0]  compare;
    bit           compare_current;
    bit           fetch;
    bit           completion;
    bit           fence;
    bit           uncertain;
    logic [31:0]  byte_enable;
    logic [255:0] data;
  } request_t;

  request_t pending [$];

  // Requests are queued here and handed to the partners at the next falling
  // edge, from one place, because the simulator copies a function's body into
  // every caller and the model code would otherwise take minutes to compile.
  function automatic int send(input int port, input logic [15:0] source, input logic [3:0] opcode,
                              input logic [39:0] address, input logic [63:0] operand = '0,
                              input logic [63:0] compare = '0, input bit fetch = 1,
                              input bit completion = 0, input bit fence = 0,
                              input logic [31:0] byte_enable = '0,
                              input logic [255:0] data = '0, input bit compare_current = 0,
                              input bit uncertain = 0);
    request_t r;
    r.port            = port;
    r.source          = source;
    r.tag             = 16'(next_tag[port]++);
    r.opcode          = opcode;
    r.address         = address;
    r.operand         = operand;
    r.compare         = compare;
    r.compare_current = compare_current;
    r.fetch           = fetch;
    r.completion      = completion;
    r.fence           = fence;
    r.uncertain       = uncertain;
    r.byte_enable     = byte_enable;
    r.data            = data;
    pending.push_back(r);
    return key_of(port, r.tag);
  endfunction

  function automatic int atomic(input int port, input logic [15:0] source, input logic [3:0] opcode,
                                input logic [39:0] address, input logic [63:0] operand,
                                input bit fetch = 1, input bit completion = 0,
                                input bit fence = 0, input logic [63:0] compare = '0);
    return send(port, source, opcode, address, operand, compare, fetch, completion, fence);
  endfunction

  // Builds the flits and records what must come back. Every word is used by
  // one source at a time, so its value follows the order of that source's
  // requests.
  function automatic void issue(input request_t r);
    logic [255:0] header;
    logic [255:0] reply;
    logic [255:0] block;
    logic [127:0] record;
    logic [63:0]  words [4];
    logic [63:0]  old;
    int           key;

    key = key_of(r.port, r.tag);
    for (int w = 0; w < 4; w++)
      words[w] = word_now({r.address[39:5], 2'(w)});
    old = words[r.address[4:3]];
    if (r.compare_current)
      r.compare = old;

    header = '0;
    header[HDR_OPCODE_LSB +: 4]       = r.opcode;
    header[HDR_FETCH]                 = r.fetch;
    header[HDR_FENCE]                 = r.fence;
    header[HDR_COMPLETION]            = r.completion;
    header[HDR_SOURCE_LSB +: 16]      = r.source;
    header[HDR_TAG_LSB +: 16]         = r.tag;
    header[HDR_ADDRESS_LSB +: 40]     = r.address;
    header[HDR_OPERAND_LSB +: 64]     = r.operand;
    header[HDR_COMPARE_LSB +: 64]     = r.compare;
    header[HDR_BYTE_ENABLE_LSB +: 32] = r.byte_enable;

    reply = '0;
    reply[HDR_OPCODE_LSB +: 4]  = r.opcode;
    reply[HDR_SOURCE_LSB +: 16] = r.source;
    reply[HDR_TAG_LSB +: 16]    = r.tag;

    if (is_atomic(r.opcode)) begin
      word_value[r.address[39:3]] = apply(r.opcode, old, r.operand, r.compare);
      if (r.fetch) begin
        reply[HDR_FETCH]             = 1'b1;
        reply[HDR_OPERAND_LSB +: 64] = old;
        expected_header[key]         = reply;
      end
    end else if (r.opcode == OP_GET) begin
      for (int w = 0; w < 4; w++)
        block[64*w +: 64] = words[w];
      expected_header[key] = reply;
      expected_data[key]   = block;
    end else if (r.opcode == OP_PUT) begin
      if (r.uncertain) begin
        either_line.push_back(r.address[39:5]);
        either_before.push_back({words[3], words[2], words[1], words[0]});
      end
      for (int b = 0; b < 32; b++)
        if (r.byte_enable[b])
          words[b / 8][8*(b % 8) +: 8] = r.data[8*b +: 8];
      if (r.uncertain)
        either_after.push_back({words[3], words[2], words[1], words[0]});
      for (int w = 0; w < 4; w++)
        word_value[{r.address[39:5], 2'(w)}] = words[w];
    end

    if (r.completion && is_known(r.opcode)) begin
      record = '0;
      record[EVT_OPCODE_LSB +: 4]   = r.opcode;
      record[EVT_PORT_LSB +: 2]     = 2'(r.port);
      record[EVT_FETCH]             = r.fetch;
      record[EVT_SOURCE_LSB +: 16]  = r.source;
      record[EVT_TAG_LSB +: 16]     = r.tag;
      record[EVT_ADDRESS_LSB +: 40] = r.address;
      expected_record[key] = record;
    end

    if (r.opcode == OP_PUT) begin
      `ON_PORT(r.port, push(key, 1, header))
      `ON_PORT(r.port, push(key, 2, r.data))
    end else begin
      `ON_PORT(r.port, push(key, 0, header))
    end
    if (verbose)
      $display("%t port %0d sends %h", $realtime, r.port, header);
  endfunction

  function automatic logic [255:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // =========================================================================
  // Scoreboard
  // =========================================================================

  function automatic void take_flit(input int port, input logic [255:0] flit);
    int key;
    if (get_data_key[port] >= 0) begin
      key = get_data_key[port];
      get_data_key[port] = -1;
      if (flit !== expected_data[key])
        fail($sformatf("port %0d get data %h, expected %h", port, flit, expected_data[key]));
      expected_data.delete(key);
      return;
    end
    key = key_of(port, flit[HDR_TAG_LSB +: 16]);
    if (!expected_header.exists(key)) begin
      fail($sformatf("port %0d unexpected response %h", port, flit));
      return;
    end
    if (flit !== expected_header[key])
      fail($sformatf("port %0d response %h, expected %h", port, flit, expected_header[key]));
    expected_header.delete(key);
    answered[key] = 1;
    if (expected_data.exists(key))
      get_data_key[port] = key;
    responses_seen++;
  endfunction

  function automatic void take_record(input logic [127:0] record);
    int key;
    key = key_of(int'(record[EVT_PORT_LSB +: 2]), record[EVT_TAG_LSB +: 16]);
    if (!expected_record.exists(key)) begin
      fail($sformatf("unexpected completion record %h", record));
      return;
    end
    if (record !== expected_record[key])
      fail($sformatf("completion record %h, expected %h", record, expected_record[key]));
    expected_record.delete(key);
    records_seen++;
  endfunction

  function automatic void drain_port(input int port, ref logic [255:0] receive_data [$],
                                     ref bit receive_discard [$], ref int sent_id [$],
                                     ref int sent_edge [$], ref int dropped_id [$]);
    while (receive_data.size() > 0) begin
      if (verbose)
        $display("%t port %0d egress %h%s", $realtime, port, receive_data[0],
                 receive_discard[0] ? " discarded" : "");
      if (receive_discard.pop_front())
        void'(receive_data.pop_front());
      else
        take_flit(port, receive_data.pop_front());
    end
    sent_id.delete();
    sent_edge.delete();
    dropped_id.delete();
  endfunction

  always @(negedge clk_core) begin
    while (pending.size() > 0)
      issue(pending.pop_front());
    drain_port(0, u_net0.receive_data, u_net0.receive_discard, u_net0.sent_id,
               u_net0.sent_edge, u_net0.dropped_id);
    drain_port(1, u_net1.receive_data, u_net1.receive_discard, u_net1.sent_id,
               u_net1.sent_edge, u_net1.dropped_id);
    drain_port(2, u_net2.receive_data, u_net2.receive_discard, u_net2.sent_id,
               u_net2.sent_edge, u_net2.dropped_id);
    drain_port(3, u_net3.receive_data, u_net3.receive_discard, u_net3.sent_id,
               u_net3.sent_edge, u_net3.dropped_id);
    while (u_events.record_data.size() > 0) begin
      take_record(u_events.record_data.pop_front());
      void'(u_events.record_time.pop_front());
    end
    while (u_host.write_addr.size() > 0) begin
      write_block.push_back(u_host.write_addr.pop_front());
      write_enable.push_back(u_host.write_be.pop_front());
      write_block_data.push_back(u_host.write_data.pop_front());
    end
    u_host.read_addr.delete();
    u_host.read_be.delete();
    if (bench_errors + partner_errors() >= ERROR_LIMIT)
      fatal("error limit reached");
  end

  // =========================================================================
  // Output rules
  // =========================================================================

  int core_high_edges = 0;
  bit port_started    = 0;
  bit last_port_phase = 0;
  int evt_position    = -1;

  always @(posedge clk_core) begin
    core_cycle++;
    core_high_edges = rst_core_n === 1'b1 ? core_high_edges + 1 : 0;
    if (monitors_on && rst_core_n === 1'b1) begin
      if ($isunknown({host_req_valid, host_rsp_ready, host_restart, evt_valid, clk_port_phase,
                      clk_evt_phase, link_up, in_credit, out_valid, ring_out_valid}))
        fail("control output unknown after reset");
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high with no ring access");
      if (scan_mode) begin
        if (clk_port_phase !== 1'b1 || clk_evt_phase !== 1'b1)
          fail("phase outputs not high in scan mode");
      end else begin
        if (port_started && clk_port_phase === last_port_phase)
          fail("clk_port_phase is not high in every second core cycle");
        if (clk_port_phase === 1'b1)
          port_started = 1;
        if (evt_position >= 0) begin
          evt_position = (evt_position + 1) % 4;
          if (clk_evt_phase !== (evt_position == 0))
            fail("clk_evt_phase is not high in every fourth core cycle");
        end else if (clk_evt_phase === 1'b1) begin
          evt_position = 0;
        end
        if (core_high_edges == 16 && (!port_started || evt_position < 0))
          fail("phases did not start after the core reset");
      end
    end
    if (rst_core_n !== 1'b1) begin
      port_started = 0;
      evt_position = -1;
    end
    last_port_phase = clk_port_phase === 1'b1;
  end

  // =========================================================================
  // Waiting
  // =========================================================================

  function automatic bit partners_idle();
    return u_net0.idle() && u_net1.idle() && u_net2.idle() && u_net3.idle();
  endfunction

  function automatic int partner_credits(input int port);
    case (port)
      0:       return u_net0.ingress_credits;
      1:       return u_net1.ingress_credits;
      2:       return u_net2.ingress_credits;
      default: return u_net3.ingress_credits;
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

  function automatic bit links_up();
    return u_net0.link_is_up && u_net1.link_is_up && u_net2.link_is_up && u_net3.link_is_up;
  endfunction

  function automatic int open_count();
    return expected_header.size() + expected_record.size();
  endfunction

  function automatic string open_list();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    foreach (expected_header[key])
      if (shown < 4) begin
        text = {text, $sformatf(" [port %0d tag %h]", key >> 16, key & 16'hFFFF)};
        shown++;
      end
    foreach (expected_record[key])
      if (shown < 8) begin
        text = {text, $sformatf(" [record port %0d tag %h]", key >> 16, key & 16'hFFFF)};
        shown++;
      end
    return text;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_links(input int limit, input string what);
    for (int c = 0; c < limit; c++) begin
      @(posedge clk_core);
      if (links_up() && host_restart === 1'b0)
        return;
    end
    fatal($sformatf("%s: links %b and host_restart %b after %0d cycles", what, link_up,
                    host_restart, limit));
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit; c++) begin
      @(posedge clk_core);
      if (open_count() == 0 && pending.size() == 0 && partners_idle()
          && u_host.owed_due.size() == 0
          && host_req_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 64)
        return;
    end
    fatal($sformatf("%s did not finish in %0d cycles, %0d open:%s", what, limit, open_count(),
                    open_list()));
  endtask

  task automatic wait_response(input int key, input int limit = 4000);
    for (int c = 0; c < limit; c++) begin
      if (answered.exists(key))
        return;
      @(posedge clk_core);
    end
    fatal($sformatf("no response for port %0d tag %h", key >> 16, key & 16'hFFFF));
  endtask

  // Every port fences, so that each dirty line reaches host memory, and then
  // host memory must hold every word as modelled.
  task automatic check_memory(input string what);
    wait_quiet(20000, what);
    for (int p = 0; p < 4; p++)
      void'(send(p, 16'hFE00 + 16'(p), OP_GET, fresh_line(p), '0, '0, 0, 1, 1));
    wait_quiet(20000, {what, ", fences"});
    foreach (word_value[word])
      if (word_value[word] !== u_host.peek_word(word))
        fail($sformatf("%s: host word %h holds %h, expected %h", what, {word, 3'd0},
                       u_host.peek_word(word), word_value[word]));
  endtask

  // =========================================================================
  // Bring-up
  // =========================================================================

  // The power-up reset is not judged, as a random start may leave an
  // internal reset low. The second core reset starts from a known state.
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
    u_host.active           = 1;
    u_host.monitor_enable   = 1;
    u_events.active         = 1;
    u_events.monitor_enable = 1;
    for (int p = 0; p < 4; p++) begin
      `ON_PORT(p, active = 1)
      `ON_PORT(p, monitor_enable = 1)
    end
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(20);
    @(negedge clk_core);
    rst_core_n  = 1;
    monitors_on = 1;
    wait_links(3000, "bring-up");

    // An empty ingress buffer grants all sixteen credits
    wait_cycles(64);
    for (int p = 0; p < 4; p++)
      if (partner_credits(p) != 16)
        fail($sformatf("port %0d granted %0d credits after the link came up", p,
                       partner_credits(p)));
  endtask

  // =========================================================================
  // Cases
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
    opcodes = '{OP_UMIN, OP_UMAX, OP_SMIN, OP_SMAX};
    for (int b = 0; b < 4; b++)
      address[b] = address_of(REGION_COMPARE, b, 3, b, b);
    for (int op = 0; op < 4; op++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        for (int direction = 0; direction < 4; direction++)
          for (int b = 0; b < 4; b++) begin
            base  = {$urandom, $urandom};
            first = base;
            first[bit_index] = direction[0];
            second = first;
            second[bit_index] = ~direction[0];
            if (direction >= 2 && bit_index > 0) begin
              low = $urandom_range(bit_index - 1);
              second[low] = direction[0];
              first[low]  = ~direction[0];
            end
            void'(atomic(b, 16'h0C00 + 16'(b), OP_SWAP, address[b], first));
            void'(atomic(b, 16'h0C00 + 16'(b), opcodes[(op + b) % 4], address[b], second));
          end
    wait_quiet(40000, "compare sweep");

    // The other operations, with carries across every bit
    for (int n = 0; n < 64; n++)
      for (int b = 0; b < 4; b++) begin
        first  = 64'd1 << n;
        second = {$urandom, $urandom};
        void'(atomic(b, 16'h0C00 + 16'(b), OP_SWAP, address[b], ~64'd0 >> (63 - n)));
        void'(atomic(b, 16'h0C00 + 16'(b), OP_ADD, address[b], first));
        void'(atomic(b, 16'h0C00 + 16'(b), 4'(OP_AND + n % 3), address[b], second));
        void'(send(b, 16'h0C00 + 16'(b), OP_CSWAP, address[b], ~second, second, 1, 0, 0, '0,
                   '0, n % 2));
      end
    wait_quiet(20000, "operations");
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
    wait_quiet(20000, "replacement");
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
    wait_response(atomic(bank, source, OP_ADD, first, 64'd3));
    wait_response(atomic(bank, source, OP_ADD, second, 64'd5));
    wait_response(atomic(bank, source, OP_ADD, first, 64'd7));
    wait_response(atomic(bank, source, OP_ADD, other[0], 64'd9));
    wait_response(atomic(bank, source, OP_ADD, other[1], 64'd11));
    wait_cycles(8);
    start = write_block.size();
    wait_response(atomic(bank, source, OP_ADD, third, 64'd13));
    found = 0;
    for (int w = 0; w < 4; w++)
      line[64*w +: 64] = word_value[{second[39:5], 2'(w)}];
    for (int i = start; i < write_block.size(); i++) begin
      upper = write_enable[i][32];
      if ({write_block[i][0], upper} != 2'(bank))
        continue;
      if ({write_block[i], upper} == second[39:5]) begin
        found = 1;
        if (write_enable[i] !== {{32{upper}}, {32{!upper}}}
            || write_block_data[i][256*upper +: 256] !== line)
          fail($sformatf("bank %0d set %0d: write-back of line %h carries %h under %h", bank,
                         set, second, write_block_data[i][256*upper +: 256], write_enable[i]));
      end else
        fail($sformatf("bank %0d set %0d: block %h written while line %h was fetched", bank,
                       set, {write_block[i], 6'd0}, third));
    end
    if (!found)
      fail($sformatf("bank %0d set %0d: least recently used line %h not written back", bank,
                     set, second));
  endtask

  // Line 0 of bank 0 is cached while fences flush every bank
  task automatic case_address_zero();
    int          key;
    logic [39:0] line;
    line = address_of(REGION_ZERO, 0, 0, 0, 0);
    wait_response(atomic(0, 16'h0001, OP_ADD, line, 64'd1));
    for (int p = 1; p < 4; p++) begin
      for (int n = 0; n < 6; n++)
        void'(atomic(0, 16'h0001, OP_ADD, line | 40'(8 * (n % 4)), 64'(n + 1), n % 2,
                     n % 3 == 0));
      key = atomic(p, 16'h2000 + 16'(p), OP_ADD, fresh_line(p), 64'd1, 1, 1, 1);
      void'(atomic(0, 16'h0001, OP_XOR, line | 40'h18, 64'hF0F0, 1));
      wait_response(key);
    end
    wait_quiet(8000, "fences beside line 0");

    // The fence of the port that dirtied the line writes it back first
    key = atomic(0, 16'h0002, OP_ADD, fresh_line(1), 64'd1, 1, 0, 1);
    wait_response(key);
    for (int w = 0; w < 4; w++)
      if (u_host.peek_word(37'(w)) !== word_value[37'(w)])
        fail($sformatf("word %0d of line 0 holds %h after the fence, expected %h", w,
                       u_host.peek_word(37'(w)), word_value[37'(w)]));
    wait_quiet(8000, "fence of line 0");
  endtask

  // Fetching atomics that arrive while the egress buffer is full and the
  // ingress buffer is empty wait until a response leaves
  task automatic case_egress_full();
    int          held;
    logic [15:0] source;
    for (int p = 0; p < 4; p++) begin
      source = 16'h5E00 + 16'(p);
      `ON_PORT(p, egress_capacity = 0)
      wait_cycles(24);
      held = egress_held(p);
      for (int n = 0; n < held + 16; n++)
        void'(atomic(p, source + 16'(n % 3), OP_ADD, fresh_line(n % 4), 64'(n), 1, n % 5 == 0));
      wait_cycles(600);
      for (int n = 0; n < 4; n++) begin
        void'(atomic(p, source + 16'(n), OP_ADD, fresh_line(n), 64'(n), 1));
        void'(atomic(p, source + 16'(n), OP_XOR, fresh_line(n), 64'(n), 0, 1));
        wait_cycles(60);
      end
      wait_cycles(200);
      `ON_PORT(p, egress_capacity = 16)
      wait_quiet(8000, "egress full");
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
    for (int p = 0; p < 4; p++) begin
      for (int round = 0; round < 3; round++) begin
        u_host.stall = 1;
        for (int n = 48 * round; n < 48 * round + 48; n++) begin
          void'(atomic(p, table_source(p, n), OP_ADD, fresh_line(n % 4), 64'(n + 1), 1,
                       n % 4 == 1));

          // A fence of the source in entry 18, right behind its first request
          if (n == 18)
            void'(atomic(p, table_source(p, n), OP_ADD, fresh_line(3), 64'd1, 1, 1, 1));
        end
        wait_cycles(600 - 250 * round);
        u_host.stall = 0;
        wait_quiet(20000, "source table");
      end
    end
  endtask

  // A few of each kind on every port and bank, with records
  task automatic case_mixed(input string what);
    logic [39:0] line;
    logic [15:0] source;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        line   = fresh_line(b);
        source = 16'h3000 + 16'(4 * p + b);
        void'(atomic(p, source, OP_ADD, line, 64'(p + b + 1), 1, 1));
        void'(atomic(p, source, OP_UMAX, line | 40'h8, {$urandom, $urandom}, b % 2, 1));
        void'(send(p, source, OP_PUT, line, '0, '0, 0, 1, 0, $urandom | 32'h1, random_flit()));
        void'(send(p, source, OP_GET, line, '0, '0, 0, 1));
        void'(atomic(p, source, OP_SWAP, line | 40'h18, {$urandom, $urandom}, 1, 1, b == 3));
      end
    wait_quiet(20000, what);
  endtask

  // Each trial has a put in flight on every port and a port reset a little
  // later, at offsets one core cycle apart. A put is executed whole or not
  // at all.
  task automatic case_put_resets();
    logic [255:0] now;
    for (int trial = 0; trial < 32; trial++) begin
      for (int p = 0; p < 4; p++)
        void'(send(p, 16'h7000 + 16'(p), OP_PUT, fresh_line(p) | 40'(trial % 32), '0, '0,
                   trial % 2, 0, 0, $urandom | 32'h1, random_flit(), 0, 1));
      wait_cycles(trial + 2);
      #0.3;
      rst_port_n = 0;
      wait_cycles(16);
      #0.2;
      rst_port_n = 1;
      wait_links(4000, $sformatf("port reset %0d", trial));
      wait_quiet(4000, $sformatf("puts of port reset %0d", trial));
    end

    // Puts that met a reset
    while (either_line.size() > 0) begin
      for (int w = 0; w < 4; w++)
        now[64*w +: 64] = u_host.peek_word({either_line[0], 2'(w)});
      if (now !== either_before[0] && now !== either_after[0])
        fail($sformatf("line %h holds %h after a port reset, expected %h or %h",
                       {either_line[0], 5'd0}, now, either_before[0], either_after[0]));
      for (int w = 0; w < 4; w++)
        word_value[{either_line[0], 2'(w)}] = now[64*w +: 64];
      void'(either_line.pop_front());
      void'(either_before.pop_front());
      void'(either_after.pop_front());
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_directed();
    watchdog_ns = 200000;
    bring_up();
    case_operations();
    case_replacement();
    case_address_zero();
    case_egress_full();
    case_source_table();
    check_memory("directed");
  endtask

  task automatic test_resets();
    watchdog_ns = 100000;
    bring_up();
    case_mixed("traffic before the port resets");
    case_put_resets();
    case_mixed("traffic after the port resets");
    check_memory("resets");
  endtask

  // The mode pins are static, so scan mode is set before the first clock
  // edge. Every divided clock is then clk_core, and both phases stay high.
  task automatic test_scan();
    watchdog_ns = 100000;
    scan_mode = 1;
    bring_up();
    case_mixed("traffic in scan mode");
    case_address_zero();
    check_memory("scan mode");
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "directed": test_directed();
      "resets":   test_resets();
      "scan":     test_scan();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run(1);
  end

endmodule
