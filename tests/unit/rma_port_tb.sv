// ---------------------------------------------------------------------------
// rma_port_tb.sv : unit testbench of the port partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_port_tb;

  import rma_pkg::*;

  parameter int SOURCE_TABLE_DEPTH = 64;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_core    = 1'b0;
  logic       clk_port;
  logic       clk_ring    = 1'b0;
  logic       rst_core_n  = 1'b0;
  logic       rst_port_n  = 1'b0;
  logic       rst_ring_n  = 1'b0;
  logic       port_phase  = 1'b0;
  logic       port_level  = 1'b0;
  logic [1:0] gen_sync    = '0;
  logic       gen_running = 1'b0;

  longint core_cycle = 0;
  longint port_cycle = 0;

  // Clock generator of the top: reset synchronizer, divider and phase
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gen_sync <= '0;
      gen_running <= 1'b0;
    end else begin
      gen_sync <= {gen_sync[0], 1'b1};
      gen_running <= gen_sync[1];
    end
  end

  // clk_port comes from a divider flop, as in the top, so that it rises one
  // delta after clk_core and a core register that changes at that edge is
  // seen new by the clk_port side. port_level is the bench's copy of the
  // divider, updated at the clk_core edge before any process samples it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clk_port <= 1'b0;
    end else if (gen_running) begin
      clk_port <= ~clk_port;
    end
  end

  always begin
    #1.0;
    clk_core = 1'b1;
    if (gen_running) begin
      port_level = ~port_level;
    end
    port_phase <= gen_sync[1] & ~port_level;
    core_cycle++;
    if (port_level) begin
      port_cycle++;
    end
    #1.0;
    clk_core = 1'b0;
  end

  always @(negedge rst_core_n) begin
    port_level = 1'b0;
    port_phase <= 1'b0;
  end

  always #5.3 clk_ring = ~clk_ring;

  // The coming clk_core cycle ends on a clk_port edge
  function automatic bit next_phase();
    return gen_sync[1] && !port_level;
  endfunction

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         net_in_valid = 1'b0;
  logic [255:0] net_in_data = '0;
  logic         net_in_credit;
  logic         net_out_valid;
  logic [255:0] net_out_data;
  logic         net_out_credit = 1'b0;
  logic         net_link_up;
  logic         net_peer_up = 1'b0;
  logic         xreq_valid;
  logic [1:0]   xreq_bank;
  logic         xreq_last;
  logic [255:0] xreq_data;
  logic         xreq_credit = 1'b0;
  logic         xrsp_valid = 1'b0;
  logic [2:0]   xrsp_kind = '0;
  logic [6:0]   xrsp_entry = '0;
  logic [15:0]  xrsp_tag = '0;
  logic [127:0] xrsp_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  rma_port #(
    .SOURCE_TABLE_DEPTH (SOURCE_TABLE_DEPTH)
  ) dut (
    .clk_core       (clk_core),
    .clk_port       (clk_port),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_port_n     (rst_port_n),
    .rst_ring_n     (rst_ring_n),
    .port_phase     (port_phase),
    .net_in_valid   (net_in_valid),
    .net_in_data    (net_in_data),
    .net_in_credit  (net_in_credit),
    .net_out_valid  (net_out_valid),
    .net_out_data   (net_out_data),
    .net_out_credit (net_out_credit),
    .net_link_up    (net_link_up),
    .net_peer_up    (net_peer_up),
    .xreq_valid     (xreq_valid),
    .xreq_bank      (xreq_bank),
    .xreq_last      (xreq_last),
    .xreq_data      (xreq_data),
    .xreq_credit    (xreq_credit),
    .xrsp_valid     (xrsp_valid),
    .xrsp_kind      (xrsp_kind),
    .xrsp_entry     (xrsp_entry),
    .xrsp_tag       (xrsp_tag),
    .xrsp_data      (xrsp_data),
    .ring_id        (3'd2),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int    errors      = 0;
  int    test_errors = 0;
  string test_name   = "start";

  function automatic void fail(string text);
    errors++;
    test_errors++;
    if (errors <= 40) begin
      $display("ERROR %0t [%s] %s", $time, test_name, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // Request states
  localparam int SENT   = 1;
  localparam int ISSUED = 2;
  localparam int ACKED  = 3;
  localparam int LOST   = 4;
  localparam int JUNK   = 5;

  typedef struct {
    logic [255:0] header;
    logic [255:0] data;
    int           source;
    int           tag;
    int           opcode;
    bit           fetch;
    bit           fence;
    int           state;
    int           entry;
    longint       sent_cycle;
    longint       sent_core_cycle;
    longint       issue_cycle;
  } request_t;

  request_t requests [int];
  int       request_count = 0;
  int       key_to_id [longint];
  int       source_pending [int][$];
  int       source_outstanding [int];
  int       source_tag [int];
  int       flush_banks [longint];
  int       flush_done [longint];
  int       in_flight_model = 0;
  int       in_flight_peak = 0;

  function automatic longint request_key(int source, int tag);
    return (longint'(source) << 16) | longint'(tag);
  endfunction

  // Flits waiting at the partner
  typedef struct {
    logic [255:0] flit;
    int           id;
    bit           is_data;
  } transmit_t;

  transmit_t transmit_queue [$];

  function automatic int make_request(int source, int opcode, bit fetch, bit fence,
                                      logic [39:0] address);
    request_t request;
    int       id;
    int       tag;
    if (!source_tag.exists(source)) begin
      source_tag[source] = 0;
    end
    tag = source_tag[source];
    source_tag[source] = (tag + 1) % 65536;
    request.header = '0;
    request.header[HDR_OPCODE_LSB +: 4] = 4'(opcode);
    request.header[HDR_FETCH] = fetch;
    request.header[HDR_FENCE] = fence;
    request.header[HDR_COMPLETION] = 1'($urandom_range(1));
    request.header[HDR_SOURCE_LSB +: 16] = 16'(source);
    request.header[HDR_TAG_LSB +: 16] = 16'(tag);
    request.header[HDR_ADDRESS_LSB +: 40] = address;
    request.header[HDR_OPERAND_LSB +: 64] = {$urandom, $urandom};
    request.header[HDR_COMPARE_LSB +: 64] = {$urandom, $urandom};
    request.header[HDR_BYTE_ENABLE_LSB +: 32] = $urandom;
    for (int word = 0; word < 8; word++) begin
      request.data[word*32 +: 32] = $urandom;
    end
    request.source = source;
    request.tag = tag;
    request.opcode = opcode;
    request.fetch = fetch && is_atomic(4'(opcode));
    request.fence = fence;
    request.state = 0;
    request.entry = -1;
    request.sent_cycle = 0;
    request.sent_core_cycle = 0;
    request.issue_cycle = 0;
    id = request_count++;
    requests[id] = request;
    if (is_known(4'(opcode))) begin
      key_to_id[request_key(source, tag)] = id;
    end
    transmit_queue.push_back('{request.header, id, 1'b0});
    if (opcode == OP_PUT) begin
      transmit_queue.push_back('{request.data, id, 1'b1});
    end
    return id;
  endfunction

  // Addresses in a small window, so that words and blocks repeat
  function automatic logic [39:0] random_address(int window);
    logic [39:0] address;
    address = 40'($urandom_range(window - 1)) << 3;
    address[39:20] = 20'h00A5C;
    return address;
  endfunction

  function automatic int random_atomic();
    return OP_ADD + $urandom_range(OP_CSWAP - OP_ADD);
  endfunction

  function automatic int random_request(int source, int fence_percent, int window);
    int  kind;
    int  opcode;
    bit  fetch;
    kind = $urandom_range(99);
    fetch = $urandom_range(1);
    if (kind < 15) begin
      opcode = OP_PUT;
    end else if (kind < 30) begin
      opcode = OP_GET;
    end else if (kind < 32) begin
      opcode = ($urandom_range(3) == 0) ? 0 : 13 + $urandom_range(2);
    end else begin
      opcode = random_atomic();
    end
    return make_request(source, opcode, fetch, $urandom_range(99) < fence_percent,
                        random_address(window));
  endfunction

  // ---------------------------------------------------------------------------
  // Memory and bank arithmetic
  // ---------------------------------------------------------------------------

  logic [63:0] memory [longint];

  function automatic logic [63:0] read_word(longint word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return 64'h9E37_79B9_7F4A_7C15 * 64'(word + 1);
  endfunction

  function automatic logic [63:0] alu(int opcode, logic [63:0] old, logic [63:0] operand,
                                      logic [63:0] compare);
    case (opcode)
      OP_ADD:   return old + operand;
      OP_AND:   return old & operand;
      OP_OR:    return old | operand;
      OP_XOR:   return old ^ operand;
      OP_SMIN:  return ($signed(old) < $signed(operand)) ? old : operand;
      OP_SMAX:  return ($signed(old) > $signed(operand)) ? old : operand;
      OP_UMIN:  return (old < operand) ? old : operand;
      OP_UMAX:  return (old > operand) ? old : operand;
      OP_SWAP:  return operand;
      OP_CSWAP: return (old == compare) ? operand : old;
      default:  return old;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Network partner, ingress side
  // ---------------------------------------------------------------------------

  bit     peer_enable       = 1'b0;
  int     send_percent      = 100;
  int     partner_credits   = 0;
  int     link_age          = 0;
  bit     last_put_header   = 1'b0;
  int     last_put_id       = -1;
  longint flits_sent        = 0;
  longint first_credit_age  = -1;

  always @(posedge clk_port or negedge rst_core_n) begin
    bit link;
    if (!rst_core_n) begin
      partner_credits = 0;
      link_age = 0;
      net_in_valid <= 1'b0;
    end else begin
      link = net_link_up && net_peer_up;
      if (!link) begin
        partner_credits = 0;
        link_age = 0;
        first_credit_age = -1;
        if (last_put_header) begin
          // The partial put is dropped at both ends.
          if (requests[last_put_id].state == SENT) begin
            requests[last_put_id].state = LOST;
            if (source_pending[requests[last_put_id].source].size() != 0) begin
              void'(source_pending[requests[last_put_id].source].pop_back());
            end
          end
          if (transmit_queue.size() != 0 && transmit_queue[0].is_data) begin
            void'(transmit_queue.pop_front());
          end
          last_put_header = 1'b0;
        end
      end else begin
        link_age++;
        if (net_in_credit) begin
          if (first_credit_age < 0) begin
            first_credit_age = link_age;
            if (link_age < 5) begin
              fail($sformatf("first ingress credit %0d cycles after link up", link_age));
            end
          end
          partner_credits++;
          if (partner_credits > 16) begin
            fail("more than 16 ingress credits granted");
          end
        end
      end
      net_peer_up <= peer_enable;
      if (link && peer_enable && partner_credits > 0 && transmit_queue.size() != 0
          && (last_put_header || $urandom_range(99) < send_percent)) begin
        transmit_t item;
        item = transmit_queue.pop_front();
        net_in_valid <= 1'b1;
        net_in_data <= item.flit;
        partner_credits--;
        flits_sent++;
        if (!item.is_data) begin
          request_t request;
          request = requests[item.id];
          if (is_known(4'(request.opcode))) begin
            requests[item.id].state = SENT;
            source_pending[request.source].push_back(item.id);
          end else begin
            requests[item.id].state = JUNK;
          end
          requests[item.id].sent_cycle = port_cycle;
          requests[item.id].sent_core_cycle = core_cycle;
          last_put_header = request.opcode == OP_PUT;
          last_put_id = item.id;
        end else begin
          last_put_header = 1'b0;
        end
      end else begin
        net_in_valid <= 1'b0;
        net_in_data <= {8{$urandom}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Network partner, egress side
  // ---------------------------------------------------------------------------

  int           egress_window  = 16;
  int           egress_period  = 1;
  int           egress_granted = 0;
  int           egress_age     = 0;
  int           egress_wait    = 0;
  bit           receive_data   = 1'b0;
  logic [255:0] receive_header;
  longint       flits_received = 0;

  // Delivered responses: 1 must appear, 2 may appear, 3 must not appear
  localparam int EXPECT_MUST  = 1;
  localparam int EXPECT_MAY   = 2;
  localparam int EXPECT_NEVER = 3;

  int           expect_state [longint];
  logic [255:0] expect_header [longint];
  logic [255:0] expect_data [longint];
  longint       expect_order [longint];
  longint       source_last_order [int];
  longint       delivery_count = 0;
  bit           send_again [longint];

  function automatic void receive_packet(logic [255:0] header, logic [255:0] data, bit two);
    longint key;
    int     source;
    source = int'(header[HDR_SOURCE_LSB +: 16]);
    key = request_key(source, int'(header[HDR_TAG_LSB +: 16]));
    if (!expect_state.exists(key)) begin
      fail($sformatf("egress packet for unknown source %0d tag %0d", source,
                     int'(header[HDR_TAG_LSB +: 16])));
      return;
    end
    if (expect_state[key] == EXPECT_NEVER) begin
      fail($sformatf("discarded response reached egress, source %0d", source));
    end
    if (header !== expect_header[key]) begin
      fail($sformatf("egress header mismatch %h expected %h", header, expect_header[key]));
    end
    if (two && data !== expect_data[key]) begin
      fail("egress data flit mismatch");
    end
    if (two != (header[HDR_OPCODE_LSB +: 4] == OP_GET)) begin
      fail("egress packet length");
    end
    // A packet sent again after a link drop may follow younger ones
    if (send_again.exists(key)) begin
      send_again.delete(key);
    end else begin
      if (source_last_order.exists(source) && source_last_order[source] > expect_order[key]) begin
        fail($sformatf("egress order of source %0d", source));
      end
      source_last_order[source] = expect_order[key];
    end
    expect_state.delete(key);
  endfunction

  longint flits_discarded = 0;

  // A packet cut at a drop of peer_up is sent again whole, and one cut by the
  // port's own reset may be lost
  function automatic void lose_packet(logic [255:0] header, bit port_down);
    longint key;
    key = request_key(int'(header[HDR_SOURCE_LSB +: 16]), int'(header[HDR_TAG_LSB +: 16]));
    if (!expect_state.exists(key)) begin
      return;
    end
    if (port_down && expect_state[key] == EXPECT_MUST) begin
      expect_state[key] = EXPECT_MAY;
    end else if (!port_down) begin
      send_again[key] = 1'b1;
    end
  endfunction

  always @(posedge clk_port or negedge rst_core_n) begin
    bit link;
    if (!rst_core_n) begin
      egress_granted = 0;
      egress_age = 0;
      receive_data = 1'b0;
      net_out_credit <= 1'b0;
    end else begin
      link = net_link_up && net_peer_up;
      if (!link) begin
        // A flit in flight at the link drop is discarded here
        if (net_out_valid) begin
          flits_received++;
          flits_discarded++;
          lose_packet(receive_data ? receive_header : net_out_data, !net_link_up);
        end else if (receive_data) begin
          lose_packet(receive_header, !net_link_up);
        end
        egress_granted = 0;
        egress_age = 0;
        receive_data = 1'b0;
        net_out_credit <= 1'b0;
      end else begin
        egress_age++;
        if (net_out_valid) begin
          flits_received++;
          if (egress_granted == 0) begin
            fail("egress flit without a credit");
          end
          egress_granted--;
          if (receive_data) begin
            receive_packet(receive_header, net_out_data, 1'b1);
            receive_data = 1'b0;
          end else if (net_out_data[HDR_OPCODE_LSB +: 4] == OP_GET && !net_out_data[HDR_FETCH]) begin
            if (egress_granted < 1) begin
              fail("two-flit packet sent with one credit");
            end
            receive_data = 1'b1;
            receive_header = net_out_data;
          end else begin
            receive_packet(net_out_data, '0, 1'b0);
          end
        end
        egress_wait = (egress_wait > 0) ? egress_wait - 1 : 0;
        if (egress_age > 4 && egress_granted < egress_window && egress_wait == 0) begin
          net_out_credit <= 1'b1;
          egress_granted++;
          egress_wait = egress_period - 1;
        end else begin
          net_out_credit <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar and banks
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [255:0] header;
    logic [255:0] data;
    longint       ready;
  } bank_item_t;

  typedef struct {
    logic [2:0]   kind;
    logic [6:0]   entry;
    logic [15:0]  tag;
    logic [127:0] data;
    longint       key;
    logic [255:0] egress_header;
    logic [255:0] egress_data;
  } response_t;

  logic [255:0] queue_data [$];
  logic         queue_last [$];
  int           queue_bank [$];
  bank_item_t   bank_queue [4][$];
  response_t    response_queue [$];
  bit           bank_hold [4];
  int           credits_used = 0;
  bit           expect_put_data = 1'b0;
  int           put_bank = 0;
  logic [255:0] pending_header;
  bit           pop_data = 1'b0;
  int           crossbar_period = 1;
  int           crossbar_wait = 0;
  int           bank_latency_min = 4;
  int           bank_latency_max = 12;
  int           put_latency = 20;
  int           flush_latency = 30;
  longint       beats_seen = 0;
  longint       last_beat_cycle = 0;
  int           source_entry [int];
  int           entry_users [int];

  // Delivered responses waiting for the port side to take them
  longint       delivered_key [$];
  longint       delivered_cycle [$];

  function automatic void check_header_beat(logic [255:0] beat);
    longint   key;
    int       id;
    int       source;
    int       entry;
    request_t request;
    logic [255:0] expected;
    source = int'(beat[HDR_SOURCE_LSB +: 16]);
    key = request_key(source, int'(beat[HDR_TAG_LSB +: 16]));
    entry = int'(beat[HDR_ENTRY_LSB +: 7]);
    if (!key_to_id.exists(key)) begin
      fail($sformatf("beat for unknown request, source %0d", source));
      return;
    end
    id = key_to_id[key];
    request = requests[id];
    if (entry >= SOURCE_TABLE_DEPTH) begin
      fail($sformatf("entry %0d out of range", entry));
    end
    if (beat[HDR_OPCODE_LSB +: 4] == OP_FLUSH) begin
      if (!request.fence || request.state != SENT) begin
        fail("flush beat for a request that is not a waiting fence");
      end
      if (source_outstanding.exists(source) && source_outstanding[source] != 0) begin
        fail("flush sent while earlier requests of the source are unacknowledged");
      end
      flush_banks[key] = flush_banks.exists(key) ? (flush_banks[key] | (1 << xreq_bank)) : (1 << xreq_bank);
      in_flight_model++;
      return;
    end
    expected = request.header;
    expected[HDR_ENTRY_LSB +: 7] = 7'(entry);
    if (beat !== expected) begin
      fail($sformatf("header beat differs from the request, source %0d tag %0d", source, request.tag));
    end
    if (xreq_bank != request.header[HDR_ADDRESS_LSB + 5 +: 2]) begin
      fail("beat sent to the wrong bank");
    end
    if (request.state != SENT) begin
      fail($sformatf("request issued in state %0d", request.state));
    end
    if (source_pending[source].size() == 0 || source_pending[source][0] != id) begin
      fail($sformatf("source %0d issued out of arrival order", source));
    end else begin
      void'(source_pending[source].pop_front());
    end
    if (request.fence) begin
      if (!flush_banks.exists(key) || flush_banks[key] != 15) begin
        fail("fenced request issued before its flush reached every bank");
      end
      if (!flush_done.exists(key) || flush_done[key] != 4) begin
        fail("fenced request issued before every FLUSH_DONE");
      end
      if (source_outstanding.exists(source) && source_outstanding[source] != 0) begin
        fail("fenced request issued with earlier requests unacknowledged");
      end
    end
    // One entry per source while it has requests in flight, and never an
    // entry that another source still uses
    if (source_outstanding.exists(source) && source_outstanding[source] != 0) begin
      if (source_entry[source] != entry) begin
        fail($sformatf("source %0d changed entry while busy", source));
      end
    end else if (entry_users.exists(entry) && entry_users[entry] != 0) begin
      fail($sformatf("entry %0d given to source %0d while another source uses it", entry, source));
    end
    source_entry[source] = entry;
    entry_users[entry] = entry_users.exists(entry) ? entry_users[entry] + 1 : 1;
    requests[id].state = ISSUED;
    requests[id].entry = entry;
    requests[id].issue_cycle = port_cycle;
    source_outstanding[source] = source_outstanding.exists(source) ? source_outstanding[source] + 1 : 1;
    in_flight_model++;
    if (in_flight_model > in_flight_peak) begin
      in_flight_peak = in_flight_model;
    end
    if (in_flight_model > 64) begin
      fail("more than 64 operations in flight");
    end
  endfunction

  // Bank execution of one request
  function automatic void execute(bank_item_t item);
    logic [255:0] header;
    response_t    response;
    longint       key;
    int           opcode;
    longint       word;
    logic [63:0]  old;
    logic [255:0] block;
    header = item.header;
    opcode = int'(header[HDR_OPCODE_LSB +: 4]);
    key = request_key(int'(header[HDR_SOURCE_LSB +: 16]), int'(header[HDR_TAG_LSB +: 16]));
    response.entry = header[HDR_ENTRY_LSB +: 7];
    response.tag = header[HDR_TAG_LSB +: 16];
    response.key = key;
    response.egress_header = '0;
    response.egress_header[HDR_SOURCE_LSB +: 16] = header[HDR_SOURCE_LSB +: 16];
    response.egress_header[HDR_TAG_LSB +: 16] = header[HDR_TAG_LSB +: 16];
    response.egress_data = '0;
    word = longint'(header[HDR_ADDRESS_LSB + 3 +: 37]);
    if (opcode == OP_FLUSH) begin
      response.kind = RSP_FLUSH_DONE;
      response.data = '0;
      response_queue.push_back(response);
    end else if (opcode == OP_PUT) begin
      for (int index = 0; index < 4; index++) begin
        old = read_word((word & ~longint'(3)) + index);
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (header[HDR_BYTE_ENABLE_LSB + index * 8 + byte_index]) begin
            old[byte_index*8 +: 8] = item.data[index*64 + byte_index*8 +: 8];
          end
        end
        memory[(word & ~longint'(3)) + index] = old;
      end
      response.kind = RSP_ACK;
      response.data = 128'(opcode);
      response_queue.push_back(response);
    end else if (opcode == OP_GET) begin
      for (int index = 0; index < 4; index++) begin
        block[index*64 +: 64] = read_word((word & ~longint'(3)) + index);
      end
      response.egress_header[HDR_OPCODE_LSB +: 4] = OP_GET;
      response.egress_data = block;
      response.kind = RSP_GET_LOW;
      response.data = block[127:0];
      response_queue.push_back(response);
      response.kind = RSP_GET_HIGH;
      response.data = block[255:128];
      response_queue.push_back(response);
    end else begin
      old = read_word(word);
      memory[word] = alu(opcode, old, header[HDR_OPERAND_LSB +: 64], header[HDR_COMPARE_LSB +: 64]);
      if (header[HDR_FETCH]) begin
        response.kind = RSP_FETCH;
        response.data = {60'd0, 4'(opcode), old};
        response.egress_header[HDR_OPCODE_LSB +: 4] = 4'(opcode);
        response.egress_header[HDR_FETCH] = 1'b1;
        response.egress_header[HDR_OPERAND_LSB +: 64] = old;
      end else begin
        response.kind = RSP_ACK;
        response.data = 128'(opcode);
      end
      response_queue.push_back(response);
    end
  endfunction

  function automatic void deliver(response_t response);
    int id;
    int source;
    source = int'(response.key >> 16);
    if (response.kind == RSP_FLUSH_DONE) begin
      flush_done[response.key] = flush_done.exists(response.key) ? flush_done[response.key] + 1 : 1;
      in_flight_model--;
    end else if (response.kind != RSP_GET_LOW) begin
      id = key_to_id[response.key];
      requests[id].state = ACKED;
      source_outstanding[source]--;
      entry_users[int'(response.entry)]--;
      in_flight_model--;
    end
    if (response.kind == RSP_FETCH || response.kind == RSP_GET_HIGH) begin
      expect_header[response.key] = response.egress_header;
      expect_data[response.key] = response.egress_data;
      expect_order[response.key] = delivery_count++;
      expect_state[response.key] = EXPECT_NEVER;
      delivered_key.push_back(response.key);
      delivered_cycle.push_back(core_cycle);
    end
  endfunction

  function automatic int bank_latency(logic [255:0] header);
    int opcode;
    opcode = int'(header[HDR_OPCODE_LSB +: 4]);
    if (opcode == OP_PUT) begin
      return put_latency;
    end else if (opcode == OP_FLUSH) begin
      return flush_latency;
    end
    return bank_latency_min + $urandom_range(bank_latency_max - bank_latency_min);
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xreq_credit <= 1'b0;
      xrsp_valid <= 1'b0;
    end else begin
      // Beats from the partition
      if (xreq_valid) begin
        beats_seen++;
        last_beat_cycle = core_cycle;
        if (credits_used >= 4) begin
          fail("beat sent without a crossbar credit");
        end
        credits_used++;
        if (expect_put_data) begin
          if (!xreq_last || xreq_bank != put_bank) begin
            fail("put data beat missing after its header");
          end else if (xreq_data !== requests[key_to_id[request_key(int'(pending_header[HDR_SOURCE_LSB +: 16]),
                                                        int'(pending_header[HDR_TAG_LSB +: 16]))]].data) begin
            fail("put data beat differs from the data flit");
          end
          expect_put_data = 1'b0;
        end else begin
          check_header_beat(xreq_data);
          if (!xreq_last) begin
            if (xreq_data[HDR_OPCODE_LSB +: 4] != OP_PUT) begin
              fail("multi-beat request that is not a put");
            end
            expect_put_data = 1'b1;
            put_bank = xreq_bank;
            pending_header = xreq_data;
          end else if (xreq_data[HDR_OPCODE_LSB +: 4] == OP_PUT) begin
            fail("put header marked last");
          end
        end
        queue_data.push_back(xreq_data);
        queue_last.push_back(xreq_last);
        queue_bank.push_back(xreq_bank);
      end

      // Queue pops, one beat per cycle, a put's two beats back to back
      xreq_credit <= 1'b0;
      crossbar_wait = (crossbar_wait > 0) ? crossbar_wait - 1 : 0;
      if (pop_data) begin
        bank_item_t item;
        item.header = pending_header;
        item.data = queue_data.pop_front();
        void'(queue_last.pop_front());
        void'(queue_bank.pop_front());
        item.ready = core_cycle + bank_latency(item.header);
        bank_queue[int'(item.header[HDR_ADDRESS_LSB + 5 +: 2])].push_back(item);
        xreq_credit <= 1'b1;
        credits_used--;
        pop_data = 1'b0;
      end else if (queue_data.size() != 0 && crossbar_wait == 0
                   && (queue_last[0] || queue_data.size() >= 2)) begin
        bank_item_t item;
        int         bank;
        item.header = queue_data.pop_front();
        bank = queue_bank.pop_front();
        item.data = '0;
        xreq_credit <= 1'b1;
        credits_used--;
        crossbar_wait = crossbar_period - 1;
        if (!queue_last.pop_front()) begin
          pending_header = item.header;
          pop_data = 1'b1;
        end else begin
          item.ready = core_cycle + bank_latency(item.header);
          bank_queue[bank].push_back(item);
        end
      end

      // Banks
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_queue[bank].size() != 0 && !bank_hold[bank]
            && bank_queue[bank][0].ready <= core_cycle) begin
          execute(bank_queue[bank].pop_front());
        end
      end

      // Responses, one per clk_port period, in phase cycles only
      if (next_phase() && response_queue.size() != 0) begin
        response_t response;
        response = response_queue.pop_front();
        xrsp_valid <= 1'b1;
        xrsp_kind <= response.kind;
        xrsp_entry <= response.entry;
        xrsp_tag <= response.tag;
        xrsp_data <= response.data;
        deliver(response);
      end else begin
        xrsp_valid <= 1'b0;
        xrsp_data <= {4{$urandom}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port-side reset as the partition applies it
  // ---------------------------------------------------------------------------

  bit network_reset_seen = 1'b1;
  int port_resets_seen = 0;

  always @(posedge clk_port) begin
    bit network_up;
    network_up = dut.network_rst_n;

    // A response crosses one clk_port edge after its phase edge, and is
    // dropped if the network side is in reset at that edge.
    while (delivered_key.size() != 0 && delivered_cycle[0] + 2 <= core_cycle) begin
      longint key;
      key = delivered_key.pop_front();
      void'(delivered_cycle.pop_front());
      if (expect_state.exists(key)) begin
        expect_state[key] = network_up ? EXPECT_MUST : EXPECT_NEVER;
      end
    end

    if (!network_up && !network_reset_seen) begin
      port_resets_seen++;
      foreach (expect_state[key]) begin
        if (expect_state[key] == EXPECT_MUST) begin
          expect_state[key] = EXPECT_MAY;
        end
      end
      source_last_order.delete();
    end
    if (network_up && network_reset_seen) begin
      // Requests still waiting in the buffer were lost with it.
      foreach (source_pending[source]) begin
        int waiting [$];
        waiting = source_pending[source];
        foreach (waiting[index]) begin
          requests[waiting[index]].state = LOST;
        end
        source_pending[source].delete();
      end
    end
    network_reset_seen = !network_up;
  end

  // ---------------------------------------------------------------------------
  // Checks on every cycle
  // ---------------------------------------------------------------------------

  bit check_unknown = 1'b0;

  always @(posedge clk_port) begin
    if (check_unknown) begin
      if ($isunknown({net_in_credit, net_out_valid, net_link_up, xreq_valid, ring_out_valid})) begin
        fail("control output unknown");
      end
      if (scan_out !== 8'd0) begin
        fail("scan_out not tied low");
      end
    end
  end

  // Requests sent to the banks since the last core reset
  longint requests_sent_model = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      requests_sent_model = 0;
    end else if (xreq_valid && xreq_last) begin
      requests_sent_model++;
    end
  end

  // Buffers never written beyond their size
  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_crossing.enqueue && !dut.u_crossing.dequeue && !dut.u_crossing.drop
        && dut.u_crossing.queue_count == 2'd2) begin
      fail("crossing queue overflow");
    end
  end

  always @(posedge clk_port) begin
    if (rst_core_n && dut.u_egress.write_valid && dut.u_egress.freed == 2'd0 && dut.u_egress.held == 5'd16) begin
      fail("egress buffer overflow");
    end
    if (rst_core_n && dut.u_ingress.store && dut.u_ingress.occupied[dut.u_ingress.arrival_slot]) begin
      fail("ingress slot overwritten");
    end
  end

  // Port reset takes effect within four clk_port cycles of the pin, seen at
  // net_link_up (one more register) when nothing is in flight
  longint port_pin_cycle = 0;
  longint worst_assert_cycles = 0;
  longint worst_release_cycles = 0;
  logic   last_rst_port_n = 1'b0;
  logic   last_link_up = 1'b0;
  bit     release_timed = 1'b0;

  always @(posedge clk_port) begin
    if (rst_port_n != last_rst_port_n) begin
      port_pin_cycle = port_cycle;
      release_timed = rst_port_n && in_flight_model == 0 && rst_core_n;
    end
    if (!net_link_up && last_link_up && !rst_port_n && rst_core_n) begin
      if (port_cycle - port_pin_cycle > worst_assert_cycles) begin
        worst_assert_cycles = port_cycle - port_pin_cycle;
      end
    end
    if (net_link_up && !last_link_up && release_timed) begin
      if (port_cycle - port_pin_cycle > worst_release_cycles) begin
        worst_release_cycles = port_cycle - port_pin_cycle;
      end
      release_timed = 1'b0;
    end
    last_rst_port_n = rst_port_n;
    last_link_up = net_link_up;
  end

  // Lone put headers dropped by the crossing
  int dropped_headers = 0;
  always @(posedge clk_core) begin
    if (dut.u_crossing.drop) begin
      dropped_headers++;
      if (dut.u_crossing.port_pin_n && dut.network_rst_n) begin
        fail("put header dropped outside a port reset");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------

  function automatic void reset_models();
    foreach (requests[id]) begin
      if (requests[id].state == SENT || requests[id].state == ISSUED || requests[id].state == 0) begin
        requests[id].state = LOST;
      end
    end
    transmit_queue.delete();
    source_pending.delete();
    source_outstanding.delete();
    flush_banks.delete();
    flush_done.delete();
    source_entry.delete();
    entry_users.delete();
    queue_data.delete();
    queue_last.delete();
    queue_bank.delete();
    for (int bank = 0; bank < 4; bank++) begin
      bank_queue[bank].delete();
      bank_hold[bank] = 1'b0;
    end
    response_queue.delete();
    delivered_key.delete();
    delivered_cycle.delete();
    expect_state.delete();
    source_last_order.delete();
    send_again.delete();
    credits_used = 0;
    expect_put_data = 1'b0;
    pop_data = 1'b0;
    in_flight_model = 0;
    last_put_header = 1'b0;
  endfunction

  task automatic wait_port(int cycles);
    repeat (cycles) @(posedge clk_port);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_reset();
    #0.2;
    rst_core_n = 1'b0;
    #0.01;
    if (net_in_credit !== 1'b0 || net_out_valid !== 1'b0 || net_link_up !== 1'b0 || xreq_valid !== 1'b0) begin
      fail("control outputs not low at once on core reset");
    end
    reset_models();
    wait_core(10);
    #0.4;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_link(int limit);
    int count;
    count = 0;
    while (!(net_link_up && net_peer_up) && count < limit) begin
      @(posedge clk_port);
      count++;
    end
    if (count >= limit) begin
      fail("link did not come up");
    end
  endtask

  function automatic int requests_open();
    int open;
    open = transmit_queue.size();
    foreach (requests[id]) begin
      if (requests[id].state == SENT || requests[id].state == ISSUED) begin
        open++;
      end
    end
    foreach (expect_state[key]) begin
      if (expect_state[key] == EXPECT_MUST) begin
        open++;
      end
    end
    return open + response_queue.size() + delivered_key.size();
  endfunction

  task automatic drain(int limit);
    int count;
    count = 0;
    while (requests_open() != 0 && count < limit) begin
      @(posedge clk_port);
      count++;
    end
    wait_port(20);
    if (requests_open() != 0) begin
      fail($sformatf("traffic did not drain, %0d open", requests_open()));
      foreach (requests[id]) begin
        if (requests[id].state == SENT || requests[id].state == ISSUED) begin
          $display("  open request %0d source %0d tag %0d opcode %0d fence %0d state %0d",
                   id, requests[id].source, requests[id].tag, requests[id].opcode,
                   requests[id].fence, requests[id].state);
          break;
        end
      end
    end
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
  endtask

  int tests_passed = 0;
  int tests_failed = 0;

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  task automatic defaults();
    send_percent = 100;
    egress_window = 16;
    egress_period = 1;
    crossbar_period = 1;
    bank_latency_min = 4;
    bank_latency_max = 12;
    put_latency = 20;
    flush_latency = 30;
    for (int bank = 0; bank < 4; bank++) begin
      bank_hold[bank] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Edges at which the first beat and flits of a test were registered
  longint xreq_edge = -1;
  longint xrsp_edge = -1;
  longint out_edge  = -1;

  always @(posedge clk_core) begin
    if (xreq_valid && xreq_edge < 0) begin
      xreq_edge = core_cycle - 1;
    end
    if (xrsp_valid && xrsp_edge < 0) begin
      xrsp_edge = core_cycle - 1;
    end
    if (net_out_valid && out_edge < 0) begin
      out_edge = core_cycle - 1;
    end
  end

  // Fetching atomic without other traffic, bank timing of the plan
  task automatic test_latency();
    int     id;
    longint sample_edge;
    begin_test("latency");
    bank_latency_min = 6;
    bank_latency_max = 6;
    wait_port(10);
    xreq_edge = -1;
    xrsp_edge = -1;
    out_edge = -1;
    id = make_request(7, OP_ADD, 1'b1, 1'b0, 40'h12340);
    drain(500);
    sample_edge = requests[id].sent_core_cycle + 2;
    $display("  header sampled at edge %0d, xreq_valid from %0d, xrsp_valid from %0d, net_out_valid from %0d",
             sample_edge, xreq_edge, xrsp_edge, out_edge);
    $display("  fetch_hit_port_cycles %0.1f (port request path %0d, response path %0d clk_core cycles)",
             real'(out_edge - sample_edge) / 2.0, xreq_edge - sample_edge, out_edge - xrsp_edge);
    if (out_edge - sample_edge > 20) begin
      fail("fetch hit latency above 10 clk_port cycles");
    end
    if (xreq_edge - sample_edge > 4 || out_edge - xrsp_edge > 5) begin
      fail("port latency above its share");
    end
    defaults();
    end_test();
  endtask

  task automatic test_random(string name, int count, int sources, int fence_percent, int window);
    begin_test(name);
    for (int index = 0; index < count; index++) begin
      void'(random_request(1 + $urandom_range(sources - 1), fence_percent, window));
    end
    drain(40000);
    end_test();
  endtask

  // One flit per clk_port cycle, offered without a gap
  task automatic test_throughput();
    longint start_flits;
    longint start_cycle;
    longint accepted;
    begin_test("throughput");
    bank_latency_min = 3;
    bank_latency_max = 6;
    for (int index = 0; index < 3000; index++) begin
      logic [39:0] address;
      address = 40'(index) << 5;
      void'(make_request(1 + index % 9, random_atomic(), index % 3 != 0, 1'b0, address));
    end
    wait_port(300);
    start_flits = flits_sent;
    start_cycle = port_cycle;
    wait_port(1000);
    accepted = flits_sent - start_flits;
    $display("  requests_per_1000_port_cycles %0d", accepted * 1000 / (port_cycle - start_cycle));
    if (accepted < 995) begin
      fail($sformatf("accepted %0d flits in 1000 clk_port cycles", accepted));
    end
    drain(20000);
    // Puts, two flits and two beats each
    for (int index = 0; index < 600; index++) begin
      void'(make_request(1 + index % 5, OP_PUT, 1'b0, 1'b0, 40'(index) << 5));
    end
    put_latency = 4;
    wait_port(100);
    start_flits = flits_sent;
    wait_port(500);
    accepted = flits_sent - start_flits;
    $display("  put flits per 1000 port cycles %0d", accepted * 2);
    if (accepted < 495) begin
      fail($sformatf("accepted %0d put flits in 500 clk_port cycles", accepted));
    end
    drain(20000);
    defaults();
    end_test();
  endtask

  // Fences behind busy sources, other sources passing them
  task automatic test_fences();
    begin_test("fences");
    bank_latency_min = 10;
    bank_latency_max = 60;
    put_latency = 80;
    for (int round = 0; round < 30; round++) begin
      for (int index = 0; index < 12; index++) begin
        void'(random_request(1 + $urandom_range(5), 0, 64));
      end
      void'(make_request(1 + $urandom_range(5), ($urandom_range(1) != 0) ? OP_PUT : random_atomic(),
                         1'b1, 1'b1, random_address(64)));
      void'(make_request(1 + $urandom_range(5), OP_GET, 1'b0, 1'b1, random_address(64)));
    end
    drain(60000);
    defaults();
    end_test();
  endtask

  // A get and a put among a stream of fetching atomics while egress credits
  // or crossbar credits come slowly
  task automatic test_starvation();
    int     get_id;
    int     put_id;
    longint wait_get;
    longint wait_put;
    begin_test("starvation");
    egress_period = 6;
    for (int index = 0; index < 150; index++) begin
      void'(make_request(1 + index % 4, random_atomic(), 1'b1, 1'b0, 40'(index) << 5));
      if (index == 40) begin
        get_id = make_request(9, OP_GET, 1'b0, 1'b0, 40'h7700);
      end
    end
    while (requests[get_id].state != ISSUED && requests[get_id].state != ACKED) begin
      @(posedge clk_port);
    end
    wait_get = requests[get_id].issue_cycle - requests[get_id].sent_cycle;
    drain(20000);
    egress_period = 1;
    crossbar_period = 6;
    for (int index = 0; index < 150; index++) begin
      void'(make_request(1 + index % 4, random_atomic(), 1'b0, 1'b0, 40'(index) << 5));
      if (index == 40) begin
        put_id = make_request(9, OP_PUT, 1'b0, 1'b0, 40'h7700);
      end
    end
    while (requests[put_id].state != ISSUED && requests[put_id].state != ACKED) begin
      @(posedge clk_port);
    end
    wait_put = requests[put_id].issue_cycle - requests[put_id].sent_cycle;
    $display("  get waited %0d clk_port cycles, put waited %0d", wait_get, wait_put);
    if (wait_get > 200 || wait_put > 150) begin
      fail("get or put starved behind younger requests");
    end
    drain(20000);
    defaults();
    end_test();
  endtask

  // Port reset between the two beats of a put, at every offset
  task automatic test_put_reset();
    int drops;
    begin_test("put_reset");
    drops = 0;
    for (int offset = 0; offset < 16; offset++) begin
      int put_id;
      int drop_start;
      wait_link(200);
      wait_port(10);
      drop_start = dropped_headers;
      put_id = make_request(3, OP_PUT, 1'b0, 1'b0, 40'h4460);
      while (transmit_queue.size() != 0) begin
        @(posedge clk_core);
      end
      wait_core(offset);
      #0.3;
      rst_port_n = 1'b0;
      wait_port(6);
      #0.3;
      rst_port_n = 1'b1;
      wait_link(400);
      void'(make_request(4, OP_ADD, 1'b1, 1'b0, 40'h4460));
      void'(make_request(3, OP_SWAP, 1'b1, 1'b0, 40'h4468));
      drain(2000);
      drops += dropped_headers - drop_start;
    end
    $display("  lone put headers dropped: %0d of 16 offsets", drops);
    $display("  port reset pin to net_link_up: %0d clk_port cycles on assertion, %0d on release",
             worst_assert_cycles, worst_release_cycles);
    if (worst_assert_cycles > 5 || worst_release_cycles > 5 || worst_release_cycles == 0) begin
      fail("port reset took effect later than four clk_port cycles after the pin");
    end
    if (drops == 0) begin
      fail("no offset split a put between its beats");
    end
    defaults();
    end_test();
  endtask

  // Two port resets while a get is held in its bank, then a fence
  task automatic test_reset_in_flight();
    int     held_id;
    longint key;
    begin_test("reset_in_flight");
    bank_hold[2] = 1'b1;
    held_id = make_request(5, OP_GET, 1'b0, 1'b0, 40'h0040);
    for (int index = 0; index < 20; index++) begin
      void'(make_request(6 + index % 3, random_atomic(), 1'b1, 1'b0, (40'(index) << 7) | 40'h20));
    end
    while (requests[held_id].state != ISSUED) begin
      @(posedge clk_port);
    end
    wait_port(100);
    for (int reset = 0; reset < 2; reset++) begin
      #0.3;
      rst_port_n = 1'b0;
      wait_port(20);
      #0.3;
      rst_port_n = 1'b1;
      for (int cycle = 0; cycle < 300; cycle++) begin
        @(posedge clk_port);
        if (net_link_up || net_in_credit) begin
          fail("network side left reset with an operation in flight");
          break;
        end
      end
    end
    key = request_key(5, requests[held_id].tag);
    bank_hold[2] = 1'b0;
    wait_link(400);
    if (requests[held_id].state != ACKED) begin
      fail("held get was not answered");
    end
    // A fence from a new source, and the old source again
    for (int index = 0; index < 6; index++) begin
      void'(make_request(11, random_atomic(), 1'b1, 1'b0, random_address(32)));
    end
    void'(make_request(11, OP_ADD, 1'b1, 1'b1, random_address(32)));
    void'(make_request(5, OP_GET, 1'b0, 1'b1, 40'h0040));
    drain(4000);
    defaults();
    end_test();
  endtask

  // Link drops in mid-traffic, some between a put's two flits
  task automatic test_link_drop();
    begin_test("link_drop");
    egress_period = 2;
    for (int index = 0; index < 500; index++) begin
      void'(random_request(1 + $urandom_range(6), 3, 256));
    end
    for (int drop = 0; drop < 12; drop++) begin
      wait_port(20 + $urandom_range(60));
      if (drop % 2 == 0) begin
        int count;
        count = 0;
        while (!last_put_header && count < 400) begin
          @(posedge clk_port);
          count++;
        end
      end
      peer_enable = 1'b0;
      wait_port(5 + $urandom_range(20));
      peer_enable = 1'b1;
    end
    drain(40000);
    defaults();
    end_test();
  endtask

  // More sources than table entries, with long bank latencies
  task automatic test_table_full();
    int peak_entries;
    begin_test("table_full");
    bank_latency_min = 300;
    bank_latency_max = 400;
    in_flight_peak = 0;
    for (int index = 0; index < 600; index++) begin
      void'(make_request(100 + index % 151, random_atomic(), index % 9 == 0, index % 50 == 49,
                         random_address(512)));
    end
    peak_entries = 0;
    while (requests_open() != 0) begin
      @(posedge clk_port);
      if (dut.entries_used > peak_entries) begin
        peak_entries = dut.entries_used;
      end
    end
    drain(60000);
    $display("  peak operations in flight %0d, peak source-table entries %0d of %0d",
             in_flight_peak, peak_entries, SOURCE_TABLE_DEPTH);
    defaults();
    end_test();
  endtask

  // Few sources with long bank latencies, so that the limit of operations in
  // flight is reached
  task automatic test_in_flight_limit();
    begin_test("in_flight_limit");
    bank_latency_min = 200;
    bank_latency_max = 260;
    in_flight_peak = 0;
    for (int index = 0; index < 300; index++) begin
      void'(make_request(1 + index % 3, random_atomic(), 1'b0, 1'b0, random_address(256)));
    end
    drain(60000);
    $display("  peak operations in flight %0d", in_flight_peak);
    if (in_flight_peak != 64) begin
      fail("limit of 64 operations in flight not reached");
    end
    defaults();
    end_test();
  endtask

  // Core resets in mid-traffic, each while one of the transfer qualifiers is
  // high, and a request at the first credit after each
  task automatic test_core_reset();
    int id;
    begin_test("core_reset");
    for (int round = 0; round < 3; round++) begin
      int count;
      for (int index = 0; index < 300; index++) begin
        void'(random_request(1 + $urandom_range(6), 5, 128));
      end
      wait_port(100 + $urandom_range(100));
      count = 0;
      while (count < 2000) begin
        @(posedge clk_core);
        #0.1;
        count++;
        if ((round == 0 && net_in_credit) || (round == 1 && xreq_valid) || (round == 2 && net_out_valid)) begin
          break;
        end
      end
      if (count >= 2000) begin
        fail($sformatf("qualifier %0d never high before core reset", round));
      end
      core_reset();
      wait_link(200);
      id = make_request(2, OP_ADD, 1'b1, 1'b0, 40'h88);
      drain(2000);
      if (requests[id].state != ACKED) begin
        fail("first request after core reset not executed");
      end
    end
    end_test();
  endtask

  // Ring reads of the partition's registers
  logic [31:0] ring_result;
  bit          ring_header_seen = 1'b0;
  bit          ring_answered = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_out_valid && ring_header_seen) begin
      ring_result = ring_out_data;
      ring_answered = 1'b1;
      ring_header_seen = 1'b0;
    end else if (ring_out_valid && ring_out_data[RING_DONE]) begin
      ring_header_seen = 1'b1;
    end
  end

  task automatic ring_read(int address);
    int count;
    ring_answered = 1'b0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= (32'd2 << RING_NODE_LSB) | (32'(address) << RING_ADDRESS_LSB);
    @(posedge clk_ring);
    ring_in_data <= 32'd0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    count = 0;
    while (!ring_answered && count < 20) begin
      @(posedge clk_ring);
      count++;
    end
    if (!ring_answered) begin
      fail("ring access not answered");
    end
  endtask

  task automatic test_ring();
    begin_test("ring");
    for (int index = 0; index < 400; index++) begin
      void'(make_request(4, random_atomic(), $urandom_range(1), 1'b0, random_address(64)));
    end
    // Ring reset alone, in mid-traffic
    wait_port(100);
    #0.3;
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #0.3;
    rst_ring_n = 1'b1;
    // The node's reset synchronizer lets words in two clk_ring edges later.
    repeat (2) @(posedge clk_ring);
    ring_read(0);
    if (ring_result !== 32'h4D52_0002) begin
      fail($sformatf("ring ID %h right after ring reset", ring_result));
    end
    drain(8000);
    repeat (40) @(posedge clk_ring);
    ring_read(0);
    if (ring_result !== 32'h4D52_0002) begin
      fail($sformatf("ring ID %h", ring_result));
    end
    ring_read(2);
    $display("  STATUS0 %0d requests sent, %0d beats with last seen", ring_result, requests_sent_model);
    if (ring_result !== 32'(requests_sent_model)) begin
      fail("STATUS0 differs from the requests sent");
    end
    ring_read(3);
    if (ring_result !== 32'd0) begin
      fail("STATUS1 not zero when idle");
    end
    end_test();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // +test=NAME runs one test alone
  string only;

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    defaults();
    #0.3;
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(10);
    #0.3;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_core(4);
    #0.3;
    rst_port_n = 1'b1;
    check_unknown = 1'b1;
    peer_enable = 1'b1;
    wait_link(200);

    if (!$value$plusargs("test=%s", only)) begin
      only = "";
    end
    if (selected("latency")) test_latency();
    if (selected("random")) test_random("random", 1500, 8, 4, 64);
    if (selected("throughput")) test_throughput();
    if (selected("fences")) test_fences();
    if (selected("starvation")) test_starvation();
    if (selected("put_reset")) test_put_reset();
    if (selected("reset_in_flight")) test_reset_in_flight();
    if (selected("link_drop")) test_link_drop();
    if (selected("table_full")) test_table_full();
    if (selected("in_flight_limit")) test_in_flight_limit();
    if (selected("random_wide")) test_random("random_wide", 1500, 40, 2, 4096);
    if (selected("core_reset")) test_core_reset();
    if (selected("ring")) test_ring();

    begin
      int count [6];
      foreach (requests[id]) begin
        count[requests[id].state]++;
      end
      $display("requests %0d: acknowledged %0d, lost %0d, discarded at ingress %0d, open %0d",
               request_count, count[ACKED], count[LOST], count[JUNK], count[SENT] + count[ISSUED]);
      $display("flits sent %0d, egress flits received %0d (%0d discarded at link drops), beats %0d, clk_core cycles %0d",
               flits_sent, flits_received, flits_discarded, beats_seen, core_cycle);
      $display("network-side resets seen %0d", port_resets_seen);
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("time limit");
    $finish;
  end

endmodule
