// ---------------------------------------------------------------------------
// rma_host_memory.sv : host memory partner of the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_host_memory (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [39:6]  host_req_addr,
  input  logic [63:0]  host_req_be,
  input  logic [511:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_data,
  input  logic         host_restart,
  output logic         host_restart_ack
);

  // Knobs
  int  ready_percent      = 100;
  bit  stall              = 0;
  int  latency_min        = 6;
  int  latency_max        = 12;
  int  stale_hold_cycles  = 0;
  int  ack_delay_cycles   = 4;
  bit  active             = 0;

  // Contents, 64-byte blocks
  logic [511:0] memory [bit [33:0]];

  // Owed read responses
  logic [511:0] owed_data [$];
  longint       owed_due  [$];

  // Accepted writes for the scoreboard
  logic [33:0]  write_addr [$];
  logic [63:0]  write_be   [$];
  logic [511:0] write_data [$];

  // Accepted reads for the scoreboard
  logic [33:0]  read_addr  [$];
  logic [63:0]  read_be    [$];

  // Counters and errors
  longint cycle            = 0;
  int     accepted         = 0;
  int     writes_accepted  = 0;
  int     reads_accepted   = 0;
  int     errors           = 0;
  string  error_text [$];

  // Pin state
  bit           drive_ready        = 0;
  bit           drive_rsp_valid    = 0;
  logic [511:0] drive_rsp_data     = '0;
  bit           drive_ack          = 0;
  bit           last_valid_waiting = 0;
  logic [610:0] last_request       = '0;
  bit           core_reset_seen    = 0;
  bit           restart_seen       = 0;
  bit           ack_sampled        = 0;
  int           restart_cycles     = 0;
  bit           last_restart       = 0;
  bit           monitor_enable     = 0;

  initial begin
    host_req_ready   = 0;
    host_rsp_valid   = 0;
    host_rsp_data    = '0;
    host_restart_ack = 0;
  end

  function automatic logic [63:0] initial_word(input logic [36:0] word);
    logic [63:0] value;
    value = {27'h0, word} * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29) ^ 64'h5DEE_CE66_D1CE_4E5B;
    return value;
  endfunction

  function automatic logic [511:0] read_block(input logic [33:0] address);
    logic [511:0] block;
    if (memory.exists(address))
      return memory[address];
    for (int w = 0; w < 8; w++)
      block[64*w +: 64] = initial_word({address, w[2:0]});
    return block;
  endfunction

  function automatic logic [63:0] peek_word(input logic [36:0] word);
    logic [511:0] block;
    block = read_block(word[36:3]);
    return block[64*word[2:0] +: 64];
  endfunction

  function automatic void report(input string text);
    errors++;
    if (error_text.size() < 20)
      error_text.push_back($sformatf("%0t host: %s", $realtime, text));
  endfunction

  function automatic bit be_legal(input logic [63:0] be, input bit write);
    logic [31:0] low;
    logic [31:0] high;
    low  = be[31:0];
    high = be[63:32];
    if (low != 0 && high != 0)
      return 0;
    if (write)
      return (low | high) != 0;
    return low == 32'hFFFF_FFFF || high == 32'hFFFF_FFFF;
  endfunction

  // Core reset marker for the valid/ready rule
  always @(negedge rst_core_n)
    core_reset_seen = 1;

  always @(posedge clk_core) begin : serve
    logic [511:0] block;
    logic [610:0] request;
    int           latency;
    longint       due;

    if (!active)
      disable serve;
    cycle++;
    request = {host_req_write, host_req_addr, host_req_be, host_req_data};

    // Request rules
    if (monitor_enable && rst_core_n && !core_reset_seen) begin
      if (last_valid_waiting && (!host_req_valid || request != last_request))
        report("request withdrawn or changed before it was accepted");
      if (host_req_valid && host_restart)
        report("request while host_restart is high");
    end

    // Accepted request
    if (host_req_valid && drive_ready && rst_core_n) begin
      accepted++;
      if (!be_legal(host_req_be, host_req_write))
        report($sformatf("illegal byte enables %h for a %s", host_req_be,
                         host_req_write ? "write" : "read"));
      block = read_block(host_req_addr);
      if (host_req_write) begin
        writes_accepted++;
        for (int b = 0; b < 64; b++)
          if (host_req_be[b])
            block[8*b +: 8] = host_req_data[8*b +: 8];
        memory[host_req_addr] = block;
        write_addr.push_back(host_req_addr);
        write_be.push_back(host_req_be);
        write_data.push_back(host_req_data);
      end else begin
        reads_accepted++;
        read_addr.push_back(host_req_addr);
        read_be.push_back(host_req_be);
        latency = latency_min + $urandom_range(latency_max - latency_min);
        due = cycle + latency;
        if (owed_due.size() > 0 && owed_due[$] > due)
          due = owed_due[$];
        owed_data.push_back(block);
        owed_due.push_back(due);
      end
    end
    last_valid_waiting = host_req_valid && !drive_ready && rst_core_n;
    last_request       = request;
    core_reset_seen    = 0;

    // Read data taken
    if (drive_rsp_valid && host_rsp_ready) begin
      void'(owed_data.pop_front());
      void'(owed_due.pop_front());
    end

    // Restart handshake
    if (host_restart) begin
      if (!last_restart) begin
        restart_cycles = 0;
        ack_sampled    = 0;
      end
      restart_cycles++;
      if (drive_ack)
        ack_sampled = 1;
      if (restart_cycles > stale_hold_cycles) begin
        owed_data.delete();
        owed_due.delete();
      end
      drive_ack = restart_cycles > stale_hold_cycles + ack_delay_cycles;
    end else begin
      if (last_restart && monitor_enable && !ack_sampled)
        report("host_restart fell before host_restart_ack was high");
      drive_ack = 0;
    end
    last_restart = host_restart;

    // Next response
    drive_rsp_valid = owed_due.size() > 0 && owed_due[0] <= cycle;
    if (drive_rsp_valid)
      drive_rsp_data = owed_data[0];
    else
      drive_rsp_data = {16{$urandom}};
    if (host_restart && restart_cycles > stale_hold_cycles)
      drive_rsp_valid = 0;

    // Next ready
    drive_ready = !stall && ($urandom_range(99) < ready_percent);
  end

  always @(negedge clk_core) begin
    host_req_ready   <= drive_ready;
    host_rsp_valid   <= drive_rsp_valid;
    host_rsp_data    <= drive_rsp_data;
    host_restart_ack <= drive_ack;
  end

endmodule
