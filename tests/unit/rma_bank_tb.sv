// ---------------------------------------------------------------------------
// rma_bank_tb.sv : self-checking unit testbench of the cache bank
// ---------------------------------------------------------------------------

module rma_bank_tb;

  import rma_pkg::*;

  localparam logic [1:0] BANK = 2'd1;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_port;
  logic [255:0] req_header;
  logic [255:0] req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [1:0]   rsp_port;
  logic [2:0]   rsp_kind;
  logic [6:0]   rsp_entry;
  logic [15:0]  rsp_tag;
  logic [127:0] rsp_data;
  logic         host_valid;
  logic         host_ready;
  logic         host_write;
  logic [39:5]  host_addr;
  logic [31:0]  host_be;
  logic [255:0] host_data;
  logic         host_write_done;
  logic         host_read_valid;
  logic         host_read_ready;
  logic [255:0] host_read_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;

  always #1 clk_core = !clk_core;

  rma_bank #(
    .BANK (BANK)
  ) dut (
    .clk_core        (clk_core),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_port        (req_port),
    .req_header      (req_header),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_port        (rsp_port),
    .rsp_kind        (rsp_kind),
    .rsp_entry       (rsp_entry),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_be         (host_be),
    .host_data       (host_data),
    .host_write_done (host_write_done),
    .host_read_valid (host_read_valid),
    .host_read_ready (host_read_ready),
    .host_read_data  (host_read_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data)
  );

  // -------------------------------------------------------------------------
  // Types
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]   port;
    logic [255:0] header;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [1:0]   port;
    logic [6:0]   entry;
    logic [15:0]  tag;
    logic [127:0] data;
    logic         check_data;
    logic [31:0]  record_index;
    logic         has_record;
    logic         is_flush;
    logic [31:0]  snapshot_start;
    logic [31:0]  snapshot_count;
    logic         is_put;
    logic [34:0]  put_line;
    logic [31:0]  put_version;
    logic [31:0]  accept_cycle;
    logic         is_atomic;
  } expect_t;

  typedef struct packed {
    logic         write;
    logic [34:0]  line;
    logic [31:0]  be;
    logic [255:0] data;
    logic [31:0]  due;
  } host_op_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  due;
  } read_return_t;

  // -------------------------------------------------------------------------
  // Test state
  // -------------------------------------------------------------------------

  int unsigned  cycle;
  int unsigned  errors;

  // Knobs, percent
  int unsigned  request_rate;
  int unsigned  rsp_ready_rate;
  int unsigned  evt_ready_rate;
  int unsigned  host_ready_rate;
  int unsigned  host_delay_max;
  int unsigned  read_delay_max;
  bit           host_hold;

  // Stimulus and expectations
  request_t     send_queue [$];
  expect_t      expect_queue [$];
  logic [127:0] record_queue [$];
  int unsigned  records_expected;
  int unsigned  records_taken;
  int unsigned  accepted_count;
  int unsigned  response_count;
  int unsigned  first_accept_cycle;
  int unsigned  last_response_cycle;
  int unsigned  first_response_cycle;
  int unsigned  worst_latency;
  bit           latency_probe;

  // Reference model of the memory, line by line, with every version kept
  logic [255:0] ref_mem      [logic [34:0]];
  int unsigned  ref_version  [logic [34:0]];
  logic [255:0] history      [logic [66:0]];
  int unsigned  last_mod     [logic [36:0]];
  logic [34:0]  snapshot_line    [$];
  int unsigned  snapshot_version [$];

  // Host memory behind the host port
  logic [255:0] host_mem     [logic [34:0]];
  int unsigned  host_version [logic [34:0]];
  host_op_t     host_pipe    [$];
  read_return_t read_queue   [$];
  int unsigned  writes_taken;
  int unsigned  writes_done;
  int unsigned  quiet_flushes;
  int unsigned  host_reads;

  // -------------------------------------------------------------------------
  // Reference functions
  // -------------------------------------------------------------------------

  function automatic logic [255:0] initial_line(input logic [34:0] line);
    logic [255:0] value;
    for (int word = 0; word < 4; word++) begin
      value[64 * word +: 64] = {29'(line), 3'(word), 32'h5a5a_0000 ^ 32'(line * 7 + word)};
    end
    return value;
  endfunction

  function automatic logic [255:0] host_line(input logic [34:0] line);
    if (host_mem.exists(line)) begin
      return host_mem[line];
    end
    return initial_line(line);
  endfunction

  function automatic void touch_line(input logic [34:0] line);
    if (!ref_mem.exists(line)) begin
      ref_mem[line]           = host_line(line);
      ref_version[line]       = 0;
      history[{line, 32'd0}]  = ref_mem[line];
    end
  endfunction

  function automatic void new_version(input logic [34:0] line, input logic [255:0] value);
    ref_mem[line]     = value;
    ref_version[line] = ref_version[line] + 1;
    history[{line, 32'(ref_version[line])}] = value;
  endfunction

  function automatic logic [63:0] reference_alu(input logic [3:0] opcode, input logic [63:0] old,
                                                input logic [63:0] operand, input logic [63:0] compare);
    case (opcode)
      OP_ADD:   return old + operand;
      OP_AND:   return old & operand;
      OP_OR:    return old | operand;
      OP_XOR:   return old ^ operand;
      OP_SMIN:  return ($signed(operand) < $signed(old)) ? operand : old;
      OP_SMAX:  return ($signed(operand) > $signed(old)) ? operand : old;
      OP_UMIN:  return (operand < old) ? operand : old;
      OP_UMAX:  return (operand > old) ? operand : old;
      OP_SWAP:  return operand;
      OP_CSWAP: return (old == compare) ? operand : old;
      default:  return old;
    endcase
  endfunction

  function automatic logic [39:0] make_address(input logic [25:0] tag, input logic [6:0] set,
                                               input logic [1:0] word);
    return {tag, set, BANK, word, 3'b000};
  endfunction

  function automatic request_t make_request(input logic [3:0] opcode, input logic [1:0] port,
                                            input logic [39:0] address, input logic [63:0] operand,
                                            input logic fetch, input logic completion);
    request_t request;
    request.port   = port;
    request.header = '0;
    request.header[HDR_OPCODE_LSB +: 4]       = opcode;
    request.header[HDR_FETCH]                 = fetch;
    request.header[HDR_COMPLETION]            = completion;
    request.header[HDR_SOURCE_LSB +: 16]      = 16'($urandom);
    request.header[HDR_TAG_LSB +: 16]         = 16'($urandom);
    request.header[HDR_ADDRESS_LSB +: 40]     = address;
    request.header[HDR_OPERAND_LSB +: 64]     = operand;
    request.header[HDR_COMPARE_LSB +: 64]     = {$urandom, $urandom};
    request.header[HDR_BYTE_ENABLE_LSB +: 32] = $urandom;
    request.header[HDR_ENTRY_LSB +: 7]        = 7'($urandom);
    request.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return request;
  endfunction

  // -------------------------------------------------------------------------
  // Expectations at acceptance
  // -------------------------------------------------------------------------

  function automatic logic [127:0] record_of(input request_t request);
    logic [127:0] record;
    record = '0;
    record[EVT_OPCODE_LSB +: 4]   = request.header[HDR_OPCODE_LSB +: 4];
    record[EVT_PORT_LSB +: 2]     = request.port;
    record[EVT_FETCH]             = request.header[HDR_FETCH];
    record[EVT_SOURCE_LSB +: 16]  = request.header[HDR_SOURCE_LSB +: 16];
    record[EVT_TAG_LSB +: 16]     = request.header[HDR_TAG_LSB +: 16];
    record[EVT_ADDRESS_LSB +: 40] = request.header[HDR_ADDRESS_LSB +: 40];
    return record;
  endfunction

  function automatic void model_request(input request_t request);
    logic [3:0]   opcode;
    logic [39:0]  address;
    logic [34:0]  line;
    logic [255:0] value;
    logic [63:0]  old;
    logic [31:0]  be;
    logic         with_record;
    expect_t      item;

    opcode      = request.header[HDR_OPCODE_LSB +: 4];
    address     = request.header[HDR_ADDRESS_LSB +: 40];
    line        = address[39:5];
    be          = request.header[HDR_BYTE_ENABLE_LSB +: 32];
    with_record = request.header[HDR_COMPLETION] && opcode != OP_FLUSH;

    item              = '0;
    item.port         = request.port;
    item.entry        = request.header[HDR_ENTRY_LSB +: 7];
    item.tag          = request.header[HDR_TAG_LSB +: 16];
    item.check_data   = 1'b1;
    item.accept_cycle = cycle;
    if (with_record) begin
      item.has_record   = 1'b1;
      item.record_index = records_expected;
      record_queue.push_back(record_of(request));
      records_expected++;
    end

    if (is_atomic(opcode)) begin
      touch_line(line);
      value = ref_mem[line];
      old   = value[64 * address[4:3] +: 64];
      value[64 * address[4:3] +: 64] = reference_alu(opcode, old, request.header[HDR_OPERAND_LSB +: 64],
                                                     request.header[HDR_COMPARE_LSB +: 64]);
      new_version(line, value);
      last_mod[{request.port, line}] = ref_version[line];
      item.is_atomic = 1'b1;
      if (request.header[HDR_FETCH]) begin
        item.kind = RSP_FETCH;
        item.data = {60'd0, opcode, old};
      end else begin
        item.kind = RSP_ACK;
        item.data = {124'd0, opcode};
      end
      expect_queue.push_back(item);
    end else if (opcode == OP_PUT) begin
      touch_line(line);
      value = ref_mem[line];
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (be[byte_index]) begin
          value[8 * byte_index +: 8] = request.data[8 * byte_index +: 8];
        end
      end
      new_version(line, value);
      item.kind        = RSP_ACK;
      item.data        = {124'd0, opcode};
      item.is_put      = 1'b1;
      item.put_line    = line;
      item.put_version = ref_version[line];
      expect_queue.push_back(item);
    end else if (opcode == OP_GET) begin
      touch_line(line);
      value = ref_mem[line];
      item.kind       = RSP_GET_LOW;
      item.data       = value[127:0];
      item.has_record = 1'b0;
      expect_queue.push_back(item);
      item.kind       = RSP_GET_HIGH;
      item.data       = value[255:128];
      item.has_record = with_record;
      expect_queue.push_back(item);
    end else if (opcode == OP_FLUSH) begin
      item.kind           = RSP_FLUSH_DONE;
      item.check_data     = 1'b0;
      item.is_flush       = 1'b1;
      item.snapshot_start = snapshot_line.size();
      foreach (last_mod[key]) begin
        if (key[36:35] == request.port) begin
          snapshot_line.push_back(key[34:0]);
          snapshot_version.push_back(last_mod[key]);
        end
      end
      item.snapshot_count = snapshot_line.size() - item.snapshot_start;
      expect_queue.push_back(item);
    end else begin
      $error("testbench sent opcode %0d", opcode);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Request driver
  // -------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        model_request(send_queue.pop_front());
        accepted_count++;
        if (accepted_count == 1) begin
          first_accept_cycle = cycle;
        end
      end
      if ((!req_valid || req_ready) && send_queue.size() != 0
          && $urandom_range(99) < request_rate) begin
        req_valid  <= 1'b1;
        req_port   <= send_queue[0].port;
        req_header <= send_queue[0].header;
        req_data   <= send_queue[0].data;
      end else if (!req_valid || req_ready) begin
        req_valid  <= 1'b0;
        req_header <= 'x;
        req_data   <= 'x;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Response and record checkers
  // -------------------------------------------------------------------------

  // With no later request in the bank, every write it has made must have
  // been accepted by host memory
  function automatic bit bank_quiet();
    return expect_queue.size() == 0 && send_queue.size() == 0 && !req_valid;
  endfunction

  task automatic check_flush(input expect_t item);
    int unsigned have;
    if (bank_quiet()) begin
      quiet_flushes++;
    end
    if (bank_quiet() && writes_done != writes_taken) begin
      $error("FLUSH_DONE with %0d of %0d bank writes accepted by host memory", writes_done, writes_taken);
      errors++;
    end
    for (int index = 0; index < int'(item.snapshot_count); index++) begin
      logic [34:0] line;
      line = snapshot_line[item.snapshot_start + index];
      have = host_version.exists(line) ? host_version[line] : 0;
      if (have < snapshot_version[item.snapshot_start + index]) begin
        $error("FLUSH_DONE of port %0d: line %h in host memory at version %0d, port wrote version %0d",
               item.port, line, have, snapshot_version[item.snapshot_start + index]);
        errors++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // Records first, so that one taken in the same cycle as its
      // acknowledgement counts as on time
      if (evt_valid && evt_ready) begin
        if (record_queue.size() == 0) begin
          $error("unexpected completion record %h", evt_data);
          errors++;
        end else begin
          if (evt_data !== record_queue[0]) begin
            $error("completion record %h, expected %h", evt_data, record_queue[0]);
            errors++;
          end
          void'(record_queue.pop_front());
          records_taken++;
        end
      end

      if (rsp_valid && rsp_ready) begin
        if (expect_queue.size() == 0) begin
          $error("unexpected response kind %0d", rsp_kind);
          errors++;
        end else begin
          expect_t item;
          item = expect_queue.pop_front();
          if (rsp_kind !== item.kind || rsp_port !== item.port || rsp_entry !== item.entry
              || rsp_tag !== item.tag || (item.check_data && rsp_data !== item.data)) begin
            $error("response kind %0d port %0d entry %0d tag %h data %h, expected %0d %0d %0d %h %h",
                   rsp_kind, rsp_port, rsp_entry, rsp_tag, rsp_data,
                   item.kind, item.port, item.entry, item.tag, item.data);
            errors++;
          end
          if (item.has_record && records_taken <= item.record_index) begin
            $error("acknowledgement before its completion record");
            errors++;
          end
          if (item.is_put) begin
            if ((bank_quiet() && writes_done != writes_taken)
                || (host_version.exists(item.put_line) ? host_version[item.put_line] : 0) < item.put_version) begin
              $error("put to line %h acknowledged with %0d of %0d writes accepted, host at version %0d of %0d",
                     item.put_line, writes_done, writes_taken,
                     host_version.exists(item.put_line) ? host_version[item.put_line] : 0, item.put_version);
              errors++;
            end
          end
          if (item.is_flush) begin
            check_flush(item);
          end
          if (latency_probe && item.is_atomic && cycle - item.accept_cycle > worst_latency) begin
            worst_latency = cycle - item.accept_cycle;
          end
          response_count++;
          if (response_count == 1) begin
            first_response_cycle = cycle;
          end
          last_response_cycle = cycle;
        end
      end

      rsp_ready <= $urandom_range(99) < rsp_ready_rate;
      evt_ready <= $urandom_range(99) < evt_ready_rate;
    end else begin
      rsp_ready <= 1'b0;
      evt_ready <= 1'b0;
    end
  end

  // Valid/ready: held with stable contents until taken
  logic         rsp_waiting;
  logic [155:0] rsp_held;
  logic         evt_waiting;
  logic [127:0] evt_held;
  logic         host_waiting;
  logic [323:0] host_held;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      rsp_waiting  <= 1'b0;
      evt_waiting  <= 1'b0;
      host_waiting <= 1'b0;
    end else begin
      if (rsp_waiting && (!rsp_valid || {rsp_port, rsp_kind, rsp_entry, rsp_tag, rsp_data} !== rsp_held)) begin
        $error("response withdrawn or changed before it was taken");
        errors++;
      end
      if (evt_waiting && (!evt_valid || evt_data !== evt_held)) begin
        $error("completion record withdrawn or changed before it was taken");
        errors++;
      end
      if (host_waiting && (!host_valid || {host_write, host_addr, host_be, host_data} !== host_held)) begin
        $error("host request withdrawn or changed before it was taken");
        errors++;
      end
      if (^{req_ready, rsp_valid, evt_valid, host_valid, host_read_ready} === 1'bx) begin
        $error("unknown control output after reset");
        errors++;
      end
      rsp_waiting  <= rsp_valid && !rsp_ready;
      rsp_held     <= {rsp_port, rsp_kind, rsp_entry, rsp_tag, rsp_data};
      evt_waiting  <= evt_valid && !evt_ready;
      evt_held     <= evt_data;
      host_waiting <= host_valid && !host_ready;
      host_held    <= {host_write, host_addr, host_be, host_data};
    end
  end

  // -------------------------------------------------------------------------
  // Coverage of internal events
  // -------------------------------------------------------------------------

  int unsigned replay_count;
  int unsigned tag_forward_count;
  int unsigned data_hold_count;
  int unsigned eviction_count;
  int unsigned double_flush_count;
  int unsigned merged_put_count;
  int unsigned queued_and_taken_count;
  int unsigned tag_row_hazard_count;
  int unsigned read_beside_write_count;
  int unsigned word_beside_word_count;

  always @(posedge clk_core) begin
    if (rst_n) begin
      tag_row_hazard_count    <= tag_row_hazard_count + 32'(dut.issue_request && dut.tw_pending
                                                          && dut.issue_set == dut.tw_set
                                                          && dut.t_valid && dut.t_atomic
                                                          && dut.t_set != dut.issue_set);
      read_beside_write_count <= read_beside_write_count + 32'(dut.t_valid && dut.t_atomic && !dut.need_read
                                                               && dut.wr_pending[dut.t_half]
                                                               && dut.wr_row[dut.t_half] != dut.t_row);
      word_beside_word_count  <= word_beside_word_count + 32'(dut.t_valid && dut.t_atomic && dut.from_result
                                                             && dut.d_word != dut.t_word);
      replay_count       <= replay_count + 32'(dut.t_valid && !dut.t_pass && !dut.t_slow);
      tag_forward_count  <= tag_forward_count + 32'(dut.issue_fire && dut.tw_pending);
      data_hold_count    <= data_hold_count + 32'(dut.d_valid && dut.issue_request && dut.data_hold);
      eviction_count     <= eviction_count + 32'(host_valid && host_ready && host_write
                                                 && dut.head_opcode != OP_FLUSH
                                                 && host_addr != dut.head_address[39:5]);
      double_flush_count <= double_flush_count + 32'(host_valid && host_ready && host_write
                                                     && dut.head_opcode == OP_FLUSH
                                                     && dut.s_clear_mask == 2'b11);
      queued_and_taken_count <= queued_and_taken_count + 32'(dut.have_unissued && dut.accept);
      merged_put_count   <= merged_put_count + 32'(host_valid && host_ready && host_write
                                                   && dut.head_opcode == OP_PUT && host_be == '1
                                                   && dut.s_clear_mask != 2'b00);
    end
  end

  // -------------------------------------------------------------------------
  // Host memory
  // -------------------------------------------------------------------------

  // Requests taken from the bank pass an in-order pipe before host memory
  // accepts them, as in the host port. host_hold stops that pipe.
  always @(posedge clk_core) begin
    host_write_done <= 1'b0;
    if (!rst_n) begin
      host_ready      <= 1'b0;
      host_read_valid <= 1'b0;
      host_pipe.delete();
      read_queue.delete();
    end else begin
      if (host_valid && host_ready) begin
        host_op_t operation;
        if (host_addr[6:5] !== BANK) begin
          $error("host request to line %h, outside bank %0d", host_addr, BANK);
          errors++;
        end
        if (!host_write && host_be !== '1) begin
          $error("host read without all byte enables");
          errors++;
        end
        if (!host_write && host_data !== '0) begin
          $error("host read with data %h, expected zero", host_data);
          errors++;
        end
        operation.write = host_write;
        operation.line  = host_addr;
        operation.be    = host_be;
        operation.data  = host_data;
        operation.due   = cycle + 1 + $urandom_range(host_delay_max);
        host_pipe.push_back(operation);
        if (host_write) begin
          writes_taken++;
        end else begin
          host_reads++;
        end
      end

      if (host_pipe.size() != 0 && host_pipe[0].due <= cycle && !host_hold) begin
        host_op_t     operation;
        logic [255:0] value;
        bit           found;
        operation = host_pipe.pop_front();
        value     = host_line(operation.line);
        if (operation.write) begin
          for (int byte_index = 0; byte_index < 32; byte_index++) begin
            if (operation.be[byte_index]) begin
              value[8 * byte_index +: 8] = operation.data[8 * byte_index +: 8];
            end
          end
          host_mem[operation.line] = value;
          found = 1'b0;
          if (ref_version.exists(operation.line)) begin
            for (int version = int'(ref_version[operation.line]); version >= 0 && !found; version--) begin
              if (history[{operation.line, 32'(version)}] === value) begin
                host_version[operation.line] = version;
                found = 1'b1;
              end
            end
          end
          if (!found) begin
            $error("host memory line %h written with data of no version", operation.line);
            errors++;
          end
          writes_done++;
          host_write_done <= 1'b1;
        end else begin
          read_return_t entry;
          entry.data = value;
          entry.due  = cycle + $urandom_range(read_delay_max);
          read_queue.push_back(entry);
        end
      end

      // Read data from the head of the return queue, once it is due
      if (host_read_valid && host_read_ready) begin
        void'(read_queue.pop_front());
      end
      if (read_queue.size() != 0 && read_queue[0].due <= cycle) begin
        host_read_valid <= 1'b1;
        host_read_data  <= read_queue[0].data;
      end else begin
        host_read_valid <= 1'b0;
        host_read_data  <= 'x;
      end
      host_ready <= $urandom_range(99) < host_ready_rate;
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic set_knobs(input int unsigned request, input int unsigned rsp, input int unsigned evt,
                           input int unsigned host, input int unsigned host_delay,
                           input int unsigned read_delay);
    request_rate    = request;
    rsp_ready_rate  = rsp;
    evt_ready_rate  = evt;
    host_ready_rate = host;
    host_delay_max  = host_delay;
    read_delay_max  = read_delay;
  endtask

  task automatic send(input request_t request);
    send_queue.push_back(request);
  endtask

  task automatic wait_idle(input string name);
    int unsigned start;
    start = cycle;
    while (send_queue.size() != 0 || expect_queue.size() != 0 || record_queue.size() != 0
           || req_valid) begin
      @(posedge clk_core);
      if (cycle - start > 200000) begin
        $error("%s: no progress, %0d requests and %0d responses outstanding",
               name, send_queue.size(), expect_queue.size());
        errors++;
        return;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic flush_port(input logic [1:0] port);
    send(make_request(OP_FLUSH, port, '0, '0, 1'b0, 1'($urandom)));
  endtask

  task automatic flush_all(input string name);
    for (int port = 0; port < 4; port++) begin
      flush_port(2'(port));
    end
    wait_idle(name);
  endtask

  // Every dirty line has been written back: host memory equals the model
  task automatic compare_memory(input string name);
    int unsigned lines;
    lines = 0;
    foreach (ref_mem[line]) begin
      lines++;
      if (host_line(line) !== ref_mem[line]) begin
        $error("%s: host memory line %h is %h, expected %h", name, line, host_line(line), ref_mem[line]);
        errors++;
      end
    end
    $display("%s: %0d lines compared with the model", name, lines);
  endtask

  task automatic apply_reset(input int unsigned length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk_core);
    send_queue.delete();
    expect_queue.delete();
    record_queue.delete();
    records_expected = 0;
    records_taken    = 0;
    writes_taken     = 0;
    writes_done      = 0;
    ref_mem.delete();
    ref_version.delete();
    history.delete();
    last_mod.delete();
    host_version.delete();
    snapshot_line.delete();
    snapshot_version.delete();
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // First acceptance after a reset: the tag clear takes 128 cycles
  task automatic first_access(input string name);
    int unsigned release_cycle;
    logic [39:0] address;
    release_cycle  = cycle;
    accepted_count = 0;
    set_knobs(100, 100, 100, 100, 2, 2);
    address = make_address(26'h3, 7'd5, 2'd1);
    send(make_request(OP_ADD, 2'd0, address, 64'd1, 1'b1, 1'b1));
    wait_idle(name);
    $display("%s: first request accepted %0d cycles after reset release", name,
             first_accept_cycle - release_cycle);
    if (first_accept_cycle - release_cycle != 128) begin
      $error("%s: first acceptance %0d cycles after release, expected 128", name,
             first_accept_cycle - release_cycle);
      errors++;
    end
  endtask

  // R1: two ports hit one clean line back to back, then the first port's flush
  task automatic case_two_ports_clean_line(input logic [1:0] first, input logic [1:0] second);
    logic [39:0] address;
    address = make_address(26'h11 + 26'(first), 7'd9, 2'd2);
    set_knobs(100, 100, 100, 100, 3, 3);
    send(make_request(OP_ADD, first, address, 64'd5, 1'b0, 1'b0));
    flush_all("R1 setup");
    send(make_request(OP_ADD, first, address, 64'd7, 1'b1, 1'b0));
    send(make_request(OP_XOR, second, address + 40'd8, 64'hff, 1'b1, 1'b0));
    response_count = 0;
    wait_idle("R1 pair");
    if (last_response_cycle - first_response_cycle != 1) begin
      $error("R1: the two hits were not back to back");
      errors++;
    end
    flush_port(first);
    send(make_request(OP_PUT, first, make_address(26'h21, 7'd10, 2'd0), '0, 1'b0, 1'b1));
    wait_idle("R1 flush of the first port");
    flush_port(second);
    wait_idle("R1 flush of the second port");
  endtask

  // R2: two fetch-adds to one missing word; an atomic one cycle behind a get
  // or put that hits
  task automatic case_replay();
    logic [39:0] address;
    set_knobs(100, 100, 100, 100, 3, 3);
    address = make_address(26'h31, 7'd12, 2'd3);
    send(make_request(OP_ADD, 2'd2, address, 64'd3, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd3, address, 64'd4, 1'b1, 1'b0));
    wait_idle("R2 two misses");

    send(make_request(OP_GET, 2'd1, address, '0, 1'b0, 1'b1));
    send(make_request(OP_ADD, 2'd2, address, 64'd9, 1'b1, 1'b1));
    wait_idle("R2 atomic behind a get hit");

    send(make_request(OP_PUT, 2'd0, address, '0, 1'b0, 1'b0));
    send(make_request(OP_SWAP, 2'd1, address, 64'h1234, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd1, address, 64'h1, 1'b1, 1'b0));
    wait_idle("R2 atomic behind a put hit");
  endtask

  // R5: write-backs held behind a stalled host memory while a flush runs
  task automatic case_stalled_flush();
    logic [39:0] address;
    int unsigned quiet_start;
    quiet_start = quiet_flushes;
    set_knobs(100, 100, 100, 100, 2, 2);
    for (int index = 0; index < 6; index++) begin
      address = make_address(26'h40 + 26'(index), 7'(20 + index), 2'(index));
      send(make_request(OP_OR, 2'd0, address, 64'h100 << index, 1'b0, 1'b0));
    end
    wait_idle("R5 setup");

    // Get hit on a dirty line of port 0, then port 0's flush, host memory stalled
    host_hold = 1'b1;
    send(make_request(OP_GET, 2'd2, make_address(26'h40, 7'd20, 2'd0), '0, 1'b0, 1'b0));
    flush_port(2'd0);
    repeat (400) @(posedge clk_core);
    host_hold = 1'b0;
    wait_idle("R5 get hit and flush");

    // Flush whose own write-backs are stalled
    for (int index = 0; index < 4; index++) begin
      address = make_address(26'h50 + 26'(index), 7'(40 + index), 2'(index));
      send(make_request(OP_ADD, 2'd3, address, 64'd11, 1'b0, 1'b0));
    end
    wait_idle("R5 setup 2");
    host_hold = 1'b1;
    flush_port(2'd3);
    repeat (600) @(posedge clk_core);
    if (expect_queue.size() != 1) begin
      $error("R5: flush finished while host memory was stalled");
      errors++;
    end
    host_hold = 1'b0;
    wait_idle("R5 stalled flush");
    if (quiet_flushes - quiet_start != 2) begin
      $error("R5: %0d of 2 flushes checked against every bank write", quiet_flushes - quiet_start);
      errors++;
    end
  endtask

  // Dependent atomics at one per cycle: one word, two words of one half, or
  // the two halves of one line alternating. Two lines of one half
  // alternating are replayed and only measured.
  task automatic case_dependent(input string name, input int unsigned mode);
    logic [39:0] address;
    logic [39:0] other;
    int unsigned count;
    count   = 48;
    address = make_address(26'h60, 7'd30, 2'd1);
    case (mode)
      1:       other = make_address(26'h60, 7'd30, 2'd0);
      3:       other = make_address(26'h60, 7'd30, 2'd3);
      default: other = make_address(26'h61, 7'd31, 2'd0);
    endcase
    set_knobs(100, 100, 100, 100, 2, 2);
    for (int port = 0; port < 4; port++) begin
      send(make_request(OP_ADD, 2'(port), address, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), other, 64'd1, 1'b0, 1'b0));
    end
    wait_idle("dependent warm-up");
    for (int index = 0; index < int'(count); index++) begin
      logic [3:0] opcode;
      opcode = 4'($urandom_range(OP_ADD, OP_CSWAP));
      send(make_request(opcode, 2'($urandom), (mode == 0 || index % 2 == 0) ? address : other,
                        {$urandom, $urandom}, 1'b1, 1'b0));
    end
    response_count = 0;
    wait_idle(name);
    $display("FIGURE bank_%s_cycles_per_atomic = %0.3f", name,
             real'(last_response_cycle - first_response_cycle) / real'(count - 1));
    if (mode != 2 && last_response_cycle - first_response_cycle != count - 1) begin
      $error("%s: %0d atomics took %0d cycles, expected one per cycle", name, count,
             last_response_cycle - first_response_cycle + 1);
      errors++;
    end
  endtask

  // A request to the other way of a set whose write is pending is replayed.
  // The request behind it goes to a set whose row holds the same tag in the
  // first way, so a T stage that is not emptied hits the wrong line.
  task automatic case_other_way();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] spacer;
    logic [39:0] decoy;
    int unsigned replays;
    set_knobs(100, 100, 100, 100, 2, 2);
    first  = make_address(26'h81, 7'd50, 2'd0);
    second = make_address(26'h82, 7'd50, 2'd1);
    spacer = make_address(26'h83, 7'd51, 2'd2);
    decoy  = make_address(26'h82, 7'd52, 2'd0);
    // Every port dirties every line, the decoy last, so that the tag write
    // register holds the decoy's set and no tag write follows
    for (int port = 0; port < 4; port++) begin
      send(make_request(OP_ADD, 2'(port), first, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), second, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), spacer, 64'd1, 1'b0, 1'b0));
    end
    for (int port = 0; port < 4; port++) begin
      send(make_request(OP_ADD, 2'(port), decoy, 64'd1, 1'b0, 1'b0));
    end
    wait_idle("other way warm-up");
    replays = replay_count;
    for (int round = 0; round < 8; round++) begin
      send(make_request(OP_ADD, 2'd1, first, 64'd3, 1'b1, 1'b0));
      send(make_request(OP_XOR, 2'd2, spacer, 64'd5, 1'b1, 1'b0));
      send(make_request(OP_ADD, 2'd3, second + 40'(round % 2) * 8, 64'd7, 1'b1, 1'b0));
      send(make_request(OP_SWAP, 2'd0, decoy, 64'(round), 1'b1, 1'b0));
      wait_idle("other way");
    end
    if (replay_count == replays) begin
      $error("other way: no request was replayed");
      errors++;
    end
  endtask

  // An atomic to another set of the half that the atomic two ahead writes
  // waits exactly one cycle
  task automatic case_one_cycle_hold();
    logic [39:0] first;
    logic [39:0] spacer;
    logic [39:0] third;
    int unsigned gap;
    set_knobs(100, 100, 100, 100, 2, 2);
    first  = make_address(26'h91, 7'd60, 2'd0);
    spacer = make_address(26'h92, 7'd61, 2'd2);
    third  = make_address(26'h93, 7'd62, 2'd1);
    for (int port = 0; port < 4; port++) begin
      send(make_request(OP_ADD, 2'(port), first, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), spacer, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), third, 64'd1, 1'b0, 1'b0));
    end
    wait_idle("one cycle hold warm-up");
    send(make_request(OP_ADD, 2'd0, first, 64'd2, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd0, spacer, 64'd2, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd0, third, 64'd2, 1'b1, 1'b0));
    response_count = 0;
    wait_idle("one cycle hold");
    gap = last_response_cycle - first_response_cycle;
    $display("FIGURE bank_other_set_three_atomics_cycles = %0d", gap + 1);
    if (gap != 3) begin
      $error("other set of a half being written: three atomics took %0d cycles, expected 4", gap + 1);
      errors++;
    end
  endtask

  // A request held in the queue issues before the one that arrives as it
  // leaves the hold. The held request's tag also sits in the other way of
  // the newcomer's set, so a tag read of the wrong set hits the wrong line.
  task automatic case_issue_order();
    logic [39:0] first;
    logic [39:0] spacer;
    logic [39:0] held;
    logic [39:0] held_other;
    logic [39:0] newcomer;
    logic [39:0] decoy;
    int unsigned both;
    set_knobs(100, 100, 100, 100, 2, 2);
    first      = make_address(26'hb3, 7'd92, 2'd0);
    spacer     = make_address(26'hb4, 7'd93, 2'd2);
    held       = make_address(26'hb1, 7'd90, 2'd1);
    held_other = make_address(26'hb6, 7'd90, 2'd1);
    newcomer   = make_address(26'hb2, 7'd91, 2'd0);
    decoy      = make_address(26'hb1, 7'd91, 2'd0);
    // Fills in this order put the held line and the newcomer in way 0 and
    // the decoy in way 1; every port writes every line
    for (int port = 0; port < 4; port++) begin
      send(make_request(OP_ADD, 2'(port), newcomer, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), decoy, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), held, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), held_other, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), first, 64'd1, 1'b0, 1'b0));
      send(make_request(OP_ADD, 2'(port), spacer, 64'd1, 1'b0, 1'b0));
    end
    wait_idle("issue order warm-up");
    both = queued_and_taken_count;
    for (int round = 0; round < 4; round++) begin
      send(make_request(OP_ADD, 2'd0, first, 64'd2, 1'b1, 1'b0));
      send(make_request(OP_ADD, 2'd1, spacer, 64'd3, 1'b1, 1'b0));
      send(make_request(OP_ADD, 2'd2, held, 64'd5, 1'b1, 1'b0));
      send(make_request(OP_XOR, 2'd3, newcomer, 64'd7, 1'b1, 1'b0));
      wait_idle("issue order");
    end
    if (queued_and_taken_count == both) begin
      $error("issue order: no request was taken while an older one waited to issue");
      errors++;
    end
  endtask

  // Replacement: after a hit on the older line, a miss evicts the other one
  task automatic case_lru();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] third;
    int unsigned reads;
    set_knobs(100, 100, 100, 100, 2, 2);
    first  = make_address(26'ha1, 7'd70, 2'd0);
    second = make_address(26'ha2, 7'd70, 2'd1);
    third  = make_address(26'ha3, 7'd70, 2'd2);
    send(make_request(OP_ADD, 2'd0, first, 64'd1, 1'b0, 1'b0));
    send(make_request(OP_ADD, 2'd0, second, 64'd1, 1'b0, 1'b0));
    send(make_request(OP_ADD, 2'd0, first, 64'd1, 1'b0, 1'b0));
    send(make_request(OP_ADD, 2'd0, third, 64'd1, 1'b0, 1'b0));
    wait_idle("lru fill");
    reads = host_reads;
    send(make_request(OP_ADD, 2'd0, first, 64'd1, 1'b1, 1'b0));
    wait_idle("lru hit");
    if (host_reads != reads) begin
      $error("LRU: the line used last was evicted");
      errors++;
    end
  endtask

  // Hits spread over warm lines, all ready: throughput and latency figures
  task automatic case_throughput();
    logic [39:0] addresses [16];
    int unsigned count;
    count = 2000;
    set_knobs(100, 100, 100, 100, 2, 2);
    for (int index = 0; index < 16; index++) begin
      addresses[index] = make_address(26'h70 + 26'(index), 7'(64 + index), 2'(index));
      send(make_request(OP_ADD, 2'd1, addresses[index], 64'd1, 1'b0, 1'b0));
    end
    wait_idle("throughput warm-up");

    latency_probe = 1'b1;
    worst_latency = 0;
    send(make_request(OP_ADD, 2'd2, addresses[3], 64'd1, 1'b1, 1'b0));
    wait_idle("latency");
    // Issued in the cycle it is taken: tag read, data read, result register
    $display("FIGURE bank_fetch_hit_cycles = %0d", worst_latency);
    if (worst_latency != 3) begin
      $error("fetch hit latency %0d cycles from acceptance, expected 3", worst_latency);
      errors++;
    end
    latency_probe = 1'b0;

    for (int index = 0; index < int'(count); index++) begin
      logic [39:0] address;
      address      = addresses[$urandom_range(15)];
      address[4:3] = 2'($urandom);
      send(make_request(4'($urandom_range(OP_ADD, OP_CSWAP)), 2'($urandom), address,
                        {$urandom, $urandom}, 1'($urandom), 1'b0));
    end
    response_count = 0;
    wait_idle("throughput");
    $display("FIGURE bank_atomics_per_1000_cycles = %0d (spread over 16 warm lines)",
             1000 * count / (last_response_cycle - first_response_cycle + 1));
  endtask

  // Random mix against the model, with evictions, puts, gets and flushes
  task automatic case_random(input string name, input int unsigned count, input bit completions,
                             input bit finish);
    set_knobs(70, 70, 60, 60, 8, 8);
    for (int index = 0; index < int'(count); index++) begin
      int unsigned choice;
      logic [39:0] address;
      logic [3:0]  opcode;
      address = make_address(26'($urandom_range(4)), 7'($urandom_range(3) == 0 ? 127 : $urandom_range(3)),
                             2'($urandom));
      choice  = $urandom_range(99);
      if (choice < 8) begin
        opcode = OP_PUT;
      end else if (choice < 16) begin
        opcode = OP_GET;
      end else begin
        opcode = 4'($urandom_range(OP_ADD, OP_CSWAP));
      end
      if (choice < 2) begin
        flush_port(2'($urandom));
      end else begin
        send(make_request(opcode, 2'($urandom), address, {$urandom, $urandom} >> $urandom_range(63),
                          1'($urandom), completions && $urandom_range(3) == 0));
      end
    end
    if (finish) begin
      wait_idle(name);
    end
  endtask

  // Directed bursts: the requests sent between the two calls must be taken
  // in consecutive cycles
  int unsigned accept_log [$];

  task automatic begin_burst();
    accept_log.delete();
  endtask

  task automatic end_burst(input string name, input int unsigned count);
    wait_idle(name);
    if (accept_log.size() != count) begin
      $error("%s: %0d of %0d requests taken", name, accept_log.size(), count);
      errors++;
    end else if (accept_log[count - 1] - accept_log[0] != count - 1) begin
      $error("%s: %0d requests taken over %0d cycles, expected one per cycle", name, count,
             accept_log[count - 1] - accept_log[0] + 1);
      errors++;
    end
  endtask

  // One line of host memory against the model, after a flush of every port
  task automatic compare_line(input string name, input logic [39:0] address);
    logic [34:0] line;
    line = address[39:5];
    if (host_line(line) !== ref_mem[line]) begin
      $error("%s: host memory line %h is %h, expected %h", name, line, host_line(line), ref_mem[line]);
      errors++;
    end
  endtask

  // R18: fetch-adds to line A, to line D of another set and to A again, one
  // per cycle, with A dirty by port 0 and D clean. The second A must not
  // take its tag row from the tag write register while D's hit check loads
  // that register with D's set. Port 1's flush then writes A back, or its
  // dirty bit was lost.
  // With a decoy, D's set also holds line E with A's tag in A's way. A tag
  // row taken from the wrong set then hits instead of missing, so the fault
  // writes D's row into A's set rather than ending in a harmless replay.
  task automatic case_tag_row_other_set(input logic [6:0] set, input bit decoy);
    logic [39:0] line_a;
    logic [39:0] line_d;
    logic [39:0] line_e;
    int unsigned hazards;
    line_a = make_address(26'h1c1, set, 2'd0);
    line_d = make_address(26'h1c2, set + 7'd1, 2'd0);
    line_e = make_address(26'h1c1, set + 7'd1, 2'd0);
    set_knobs(100, 100, 100, 100, 2, 2);

    // Fills in this order put A and E in way 0 and D in way 1
    if (decoy) begin
      send(make_request(OP_ADD, 2'd2, line_e, 64'd1, 1'b0, 1'b0));
    end
    send(make_request(OP_ADD, 2'd2, line_d, 64'd1, 1'b0, 1'b0));
    flush_all("R18 setup");
    send(make_request(OP_ADD, 2'd0, line_a, 64'd1, 1'b0, 1'b0));
    wait_idle("R18 setup");

    hazards = tag_row_hazard_count;
    begin_burst();
    send(make_request(OP_ADD, 2'd1, line_a, 64'd2, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd0, line_d, 64'd3, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd0, line_a, 64'd4, 1'b1, 1'b0));
    end_burst("R18 burst", 3);
    if (tag_row_hazard_count == hazards) begin
      $error("R18: the second A never issued beside D's tag row load");
      errors++;
    end

    // Port 1 dirtied A only in the burst
    flush_port(2'd1);
    wait_idle("R18 flush of port 1");
    if (!host_version.exists(line_a[39:5]) || host_version[line_a[39:5]] < last_mod[{2'd1, line_a[39:5]}]) begin
      $error("R18: port 1's flush left its write of line A out of host memory");
      errors++;
    end

    // Read back, write back and compare
    send(make_request(OP_GET, 2'd3, line_a, '0, 1'b0, 1'b0));
    send(make_request(OP_GET, 2'd3, line_d, '0, 1'b0, 1'b0));
    if (decoy) begin
      send(make_request(OP_GET, 2'd3, line_e, '0, 1'b0, 1'b0));
    end
    wait_idle("R18 read back");
    flush_all("R18 end");
    compare_line("R18", line_a);
    compare_line("R18", line_d);
    if (decoy) begin
      compare_line("R18", line_e);
    end
  endtask

  // R19: with A clean in way 0 and B dirty in way 1 of one set, fetch-adds
  // to A, B and A of one word, one per cycle, then to B, A and A. In the
  // second burst the last A takes its half from the first A's result while
  // B's write is pending, and B's write must still reach the SRAM.
  task automatic case_forwarded_read();
    logic [39:0] line_a;
    logic [39:0] line_b;
    int unsigned hazards;
    line_a = make_address(26'h1d1, 7'd106, 2'd0);
    line_b = make_address(26'h1d2, 7'd106, 2'd0);
    set_knobs(100, 100, 100, 100, 2, 2);
    send(make_request(OP_ADD, 2'd2, line_a, 64'd1, 1'b0, 1'b0));
    flush_all("R19 setup");
    send(make_request(OP_ADD, 2'd1, line_b, 64'd1, 1'b0, 1'b0));
    wait_idle("R19 setup");

    hazards = read_beside_write_count;
    begin_burst();
    send(make_request(OP_ADD, 2'd0, line_a, 64'd2, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd1, line_b, 64'd3, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd2, line_a, 64'd4, 1'b1, 1'b0));
    end_burst("R19 burst A B A", 3);
    begin_burst();
    send(make_request(OP_ADD, 2'd3, line_b, 64'd5, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd0, line_a, 64'd6, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd1, line_a, 64'd7, 1'b1, 1'b0));
    end_burst("R19 burst B A A", 3);
    if (read_beside_write_count == hazards) begin
      $error("R19: no forwarded read met a pending write of another row");
      errors++;
    end

    // Read back: the word of each line from the SRAM, then both lines
    send(make_request(OP_ADD, 2'd2, line_b, 64'd0, 1'b1, 1'b0));
    send(make_request(OP_ADD, 2'd2, line_a, 64'd0, 1'b1, 1'b0));
    wait_idle("R19 read back words");
    send(make_request(OP_GET, 2'd3, line_a, '0, 1'b0, 1'b0));
    send(make_request(OP_GET, 2'd3, line_b, '0, 1'b0, 1'b0));
    wait_idle("R19 read back lines");
    flush_all("R19 end");
    compare_line("R19", line_a);
    compare_line("R19", line_b);
  endtask

  // R20: fetch-adds to word 0, word 1 and word 0 of one half, one per cycle,
  // in each half. The third fetches the first one's result only where the
  // second kept the whole half.
  task automatic case_result_half();
    logic [39:0] line_a;
    int unsigned hazards;
    line_a = make_address(26'h1e1, 7'd107, 2'd0);
    set_knobs(100, 100, 100, 100, 2, 2);
    send(make_request(OP_ADD, 2'd0, line_a, 64'd1, 1'b0, 1'b0));
    wait_idle("R20 setup");

    hazards = word_beside_word_count;
    for (int half = 0; half < 2; half++) begin
      begin_burst();
      send(make_request(OP_ADD, 2'd1, line_a + 40'(16 * half), 64'h10, 1'b1, 1'b0));
      send(make_request(OP_ADD, 2'd2, line_a + 40'(16 * half + 8), 64'h200, 1'b1, 1'b0));
      send(make_request(OP_ADD, 2'd3, line_a + 40'(16 * half), 64'h3000, 1'b1, 1'b0));
      end_burst("R20 burst", 3);
    end
    if (word_beside_word_count - hazards < 4) begin
      $error("R20: %0d of 4 atomics took the other word's result", word_beside_word_count - hazards);
      errors++;
    end

    // Read back the line, write it back and compare
    send(make_request(OP_GET, 2'd0, line_a, '0, 1'b0, 1'b0));
    wait_idle("R20 read back");
    flush_all("R20 end");
    compare_line("R20", line_a);
  endtask

  // Pass or fail by case, counted from the errors each one adds. With
  // +case=NAME only that case runs, after the first access.
  string       selected;
  int unsigned cases_passed;
  int unsigned cases_failed;
  int unsigned case_errors;

  function automatic bit wanted(input string name);
    return selected == "" || selected == name;
  endfunction

  task automatic begin_case();
    case_errors = errors;
  endtask

  task automatic end_case(input string name);
    if (errors == case_errors) begin
      cases_passed++;
      $display("case %s: pass", name);
    end else begin
      cases_failed++;
      $display("case %s: FAIL, %0d errors", name, errors - case_errors);
    end
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "";
    end
    errors             = 0;
    quiet_flushes      = 0;
    host_reads         = 0;
    replay_count       = 0;
    tag_forward_count  = 0;
    data_hold_count    = 0;
    merged_put_count   = 0;
    queued_and_taken_count = 0;
    eviction_count     = 0;
    double_flush_count = 0;
    tag_row_hazard_count    = 0;
    read_beside_write_count = 0;
    word_beside_word_count  = 0;
    cycle         = 0;
    host_hold     = 1'b0;
    latency_probe = 1'b0;
    cases_passed  = 0;
    cases_failed  = 0;
    set_knobs(100, 100, 100, 100, 2, 2);
    apply_reset(4);

    begin_case();
    first_access("reset");
    end_case("access_after_reset");

    if (selected == "") begin
      begin_case();
      case_two_ports_clean_line(2'd0, 2'd1);
      case_two_ports_clean_line(2'd3, 2'd2);
      end_case("r1_two_ports_clean_line");

      begin_case();
      case_replay();
      end_case("r2_replay");

      begin_case();
      case_stalled_flush();
      end_case("r5_stalled_flush");

      begin_case();
      case_dependent("same_word", 0);
      end_case("dependent_same_word");

      begin_case();
      case_dependent("same_half", 1);
      end_case("dependent_same_half");

      begin_case();
      case_dependent("two_halves", 3);
      end_case("dependent_two_halves");

      begin_case();
      case_dependent("two_lines", 2);
      end_case("dependent_two_lines");

      begin_case();
      case_one_cycle_hold();
      end_case("other_set_one_cycle");

      begin_case();
      case_lru();
      end_case("lru_victim");

      begin_case();
      case_other_way();
      end_case("other_way_replay");

      begin_case();
      case_throughput();
      flush_all("directed end");
      compare_memory("directed");
      end_case("throughput");

      begin_case();
      case_issue_order();
      end_case("issue_order");

      begin_case();
      case_random("random", 4000, 1'b1, 1'b1);
      flush_all("random end");
      compare_memory("random");
      end_case("random_mix");

      // Reset in mid-traffic, then an access as soon as it is allowed
      begin_case();
      // The reset comes once a request is in the bank after 300 cycles. Flush
      // walks can leave the bank empty at any one cycle.
      case_random("before reset", 300, 1'b1, 1'b0);
      repeat (300) @(posedge clk_core);
      for (int wait_cycles = 0; wait_cycles < 2000 && expect_queue.size() == 0; wait_cycles++) begin
        @(posedge clk_core);
      end
      $display("reset with %0d requests waiting and %0d responses outstanding", send_queue.size(),
               expect_queue.size());
      if (expect_queue.size() == 0) begin
        $error("reset_mid_traffic: no request in flight at the reset");
        errors++;
      end
      apply_reset(3);
      first_access("mid-traffic reset");
      case_random("after reset", 1500, 1'b0, 1'b1);
      flush_all("after reset end");
      compare_memory("after reset");
      end_case("reset_mid_traffic");
    end

    // Findings of the pipeline model, each also run alone by +case=NAME
    if (wanted("r18_tag_row_other_set")) begin
      begin_case();
      case_tag_row_other_set(7'd100, 1'b0);
      case_tag_row_other_set(7'd102, 1'b1);
      end_case("r18_tag_row_other_set");
    end

    if (wanted("r19_forwarded_read")) begin
      begin_case();
      case_forwarded_read();
      end_case("r19_forwarded_read");
    end

    if (wanted("r20_result_half")) begin
      begin_case();
      case_result_half();
      end_case("r20_result_half");
    end

    if (cases_passed + cases_failed == 1) begin
      $error("rma_bank_tb: no case named %s", selected);
      errors++;
    end

    $display("coverage: %0d replays, %0d issues past a tag write,", replay_count, tag_forward_count);
    $display("coverage: %0d data holds, %0d dirty evictions, %0d flush write-backs from sets with two dirty ways,",
             data_hold_count, eviction_count, double_flush_count);
    $display("coverage: %0d puts written back with their dirty line", merged_put_count);
    $display("rma_bank_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (errors != 0) begin
      $error("rma_bank_tb: %0d errors", errors);
    end
    $finish;
  end

  // Acceptance cycles of the directed bursts. This process comes last, so
  // that the random streams of the others keep their seeds.
  always @(posedge clk_core) begin
    if (rst_n && req_valid && req_ready) begin
      accept_log.push_back(cycle);
    end
  end

endmodule
