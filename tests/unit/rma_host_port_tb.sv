// ---------------------------------------------------------------------------
// rma_host_port_tb.sv : host port ordering and restart testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_host_port_tb;

  localparam int REQUESTS_PER_BANK = 250;
  localparam int READS_OUTSTANDING = 16;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_n;
  logic started = 1'b0;
  int   errors = 0;

  always #0.5 clk_core = ~clk_core;

  rma_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [3:0]         bank_valid;
  logic [3:0]         bank_ready;
  logic [3:0]         bank_write;
  logic [3:0][39:5]   bank_addr;
  logic [3:0][31:0]   bank_be;
  logic [3:0][255:0]  bank_data;
  logic [3:0]         bank_write_done;
  logic [3:0]         bank_read_valid;
  logic [3:0]         bank_read_ready;
  logic [255:0]       bank_read_data;
  logic               host_req_valid;
  logic               host_req_ready;
  logic               host_req_write;
  logic [39:6]        host_req_addr;
  logic [63:0]        host_req_be;
  logic [511:0]       host_req_data;
  logic               host_rsp_valid;
  logic               host_rsp_ready;
  logic [511:0]       host_rsp_data;
  logic               host_restart;
  logic               host_restart_ack;
  logic [31:0]        host_requests;

  rma_host_port dut (.clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .*);

  // ---------------------------------------------------------------------------
  // Host memory contents
  // ---------------------------------------------------------------------------

  // A 32-byte half reads as a pattern of its address, so that a bank can
  // tell whether it got the half it asked for.
  function automatic logic [255:0] half_pattern(logic [39:5] address);
    logic [255:0] pattern;
    for (int word = 0; word < 8; word++) begin
      pattern[word*32 +: 32] = {address[36:5], 3'(word)} ^ 32'h5A5A_0000;
    end
    return pattern;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank models
  // ---------------------------------------------------------------------------

  // Address: [39:32] bank, [31:16] number, [5] half
  logic         produce = 1'b0;
  int           issued [4];
  int           epoch = 0;
  logic [39:5]  pin_expected [4][$];
  logic         write_expected [4][$];
  logic [39:5]  read_expected [4][$];
  int           writes_accepted [4];
  int           writes_done [4];
  int           reads_returned;

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      bank_read_ready[b] <= $urandom_range(0, 3) != 0;
      if (!rst_n) begin
        bank_valid[b] <= 1'b0;
      end else if (bank_valid[b] && !bank_ready[b]) begin
        bank_valid[b] <= 1'b1;
      end else if (produce && issued[b] < REQUESTS_PER_BANK && $urandom_range(0, 2) == 0) begin
        logic        write;
        logic [39:5] address;
        write = $urandom_range(0, 1);
        address = {8'(b), 16'(issued[b] + epoch * 1000), 10'($urandom), 1'($urandom)};
        bank_valid[b] <= 1'b1;
        bank_write[b] <= write;
        bank_addr[b] <= address;
        bank_be[b] <= write ? $urandom : 32'hFFFF_FFFF;
        bank_data[b] <= {8{$urandom}};
        pin_expected[b].push_back(address);
        write_expected[b].push_back(write);
        if (!write) begin
          read_expected[b].push_back(address);
        end
        issued[b] = issued[b] + 1;
      end else begin
        bank_valid[b] <= 1'b0;
      end

      // Read data in the order of this bank's reads, with the half asked for
      if (started && rst_n && bank_read_valid[b] && bank_read_ready[b]) begin
        logic [39:5] address;
        reads_returned++;
        if (read_expected[b].size() == 0) begin
          $error("bank %0d: read data with no read outstanding", b);
          errors++;
        end else begin
          address = read_expected[b].pop_front();
          if (bank_read_data != half_pattern(address)) begin
            $error("bank %0d: read data of %h is wrong", b, address);
            errors++;
          end
        end
      end
      if (started && rst_n && bank_write_done[b]) begin
        writes_done[b]++;
        if (writes_done[b] > writes_accepted[b]) begin
          $error("bank %0d: write done before host memory took the write", b);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host memory model
  // ---------------------------------------------------------------------------

  int          ready_percent = 60;
  logic [39:6] owed_block [$];
  int          accepted = 0;
  int          count_start = 0;
  logic        count_watch = 1'b0;
  logic [31:0] count_last;

  // Across the carry between the halves the count steps by one at most
  always @(posedge clk_core) begin
    if (count_watch && host_requests != count_last && host_requests != count_last + 32'd1) begin
      $error("host_requests stepped from %h to %h", count_last, host_requests);
      errors++;
    end
    count_last <= host_requests;
  end
  int          restart_delay = 0;
  int          most_owed = 0;
  int          response_percent = 66;

  always @(posedge clk_core) begin
    host_req_ready <= $urandom_range(0, 99) < ready_percent;

    // Restart: discard what is owed, then acknowledge
    if (host_restart) begin
      owed_block.delete();
      host_rsp_valid <= 1'b0;
      restart_delay <= restart_delay + 1;
      host_restart_ack <= restart_delay > 6;
      if (started && host_req_valid) begin
        $error("host request while host_restart is high");
        errors++;
      end
    end else begin
      restart_delay <= 0;
      host_restart_ack <= 1'b0;
    end

    if (started && host_req_valid && host_req_ready) begin
      int          b;
      logic [39:5] address;
      logic        write;
      logic [63:0] be_expected;
      accepted++;
      b = int'(host_req_addr[39:32]);
      if (b > 3 || pin_expected[b].size() == 0) begin
        $error("request for %h from no bank", host_req_addr);
        errors++;
      end else begin
        address = pin_expected[b].pop_front();
        write = write_expected[b].pop_front();
        if (host_req_addr != address[39:6] || host_req_write != write) begin
          $error("bank %0d: request %h/%0d at the pins, %h/%0d expected", b, host_req_addr, host_req_write, address[39:6], write);
          errors++;
        end
        if (!write && host_req_data !== '0) begin
          $error("bank %0d: read request with data on the pins", b);
          errors++;
        end
        if (host_req_data[511:256] != host_req_data[255:0]) begin
          $error("bank %0d: write data not on both halves", b);
          errors++;
        end
        be_expected = address[5] ? {host_req_be[63:32], 32'h0} : {32'h0, host_req_be[31:0]};
        if (host_req_be != be_expected || (!write && host_req_be != (address[5] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF))) begin
          $error("bank %0d: byte enables %h on the wrong half", b, host_req_be);
          errors++;
        end
        if (write) begin
          writes_accepted[b]++;
        end else begin
          owed_block.push_back(host_req_addr);
          most_owed = owed_block.size() > most_owed ? owed_block.size() : most_owed;
          if (owed_block.size() > READS_OUTSTANDING) begin
            $error("%0d reads outstanding", owed_block.size());
            errors++;
          end
        end
      end
    end

    // Responses in order, held until taken
    if (!host_restart) begin
      if (host_rsp_valid && host_rsp_ready) begin
        void'(owed_block.pop_front());
      end
      if (host_rsp_valid && !host_rsp_ready) begin
        host_rsp_valid <= 1'b1;
      end else if (owed_block.size() > 0 && $urandom_range(0, 99) < response_percent) begin
        logic [39:6] block;
        block = owed_block[0];
        host_rsp_valid <= 1'b1;
        host_rsp_data <= {half_pattern({block, 1'b1}), half_pattern({block, 1'b0})};
      end else begin
        host_rsp_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  // A change of the pin readies in mid-cycle must reach neither the pin
  // outputs nor the banks
  always @(negedge clk_core) begin
    logic [3:0] ready_before;
    logic       valid_before;
    logic       response_before;
    ready_before = bank_ready;
    valid_before = host_req_valid;
    response_before = host_rsp_ready;
    host_req_ready = ~host_req_ready;
    #0.1;
    if (bank_ready != ready_before || host_req_valid != valid_before || host_rsp_ready != response_before) begin
      $error("host_req_ready reaches an output within the cycle");
      errors++;
    end
    host_req_ready = ~host_req_ready;
  end

  // host_restart falls only after host memory acknowledged
  logic restart_last = 1'b0;
  logic ack_seen = 1'b0;

  always @(posedge clk_core) begin
    if (started && restart_last && !host_restart && !ack_seen) begin
      $error("host_restart fell without an acknowledge");
      errors++;
    end
    if (!host_restart) begin
      ack_seen <= 1'b0;
    end else if (host_restart_ack) begin
      ack_seen <= 1'b1;
    end
    restart_last <= host_restart;
  end

  always @(negedge rst_core_n) begin
    #0.01;
    if ((host_req_valid !== 1'b0 || host_rsp_ready !== 1'b0 || host_restart !== 1'b1)) begin
      $error("core reset did not clear the pin valids and raise host_restart at once");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    started = 1'b1;
    epoch++;
    for (int b = 0; b < 4; b++) begin
      issued[b] = 0;
      writes_accepted[b] = 0;
      writes_done[b] = 0;
      pin_expected[b].delete();
      write_expected[b].delete();
      read_expected[b].delete();
    end
    accepted = 0;
    reads_returned = 0;
    rst_core_n = 1'b1;
  endtask

  task automatic finish_traffic();
    repeat (4000) @(posedge clk_core);
    produce = 1'b0;
    ready_percent = 100;
    repeat (300) @(posedge clk_core);
    for (int b = 0; b < 4; b++) begin
      if (pin_expected[b].size() != 0 || read_expected[b].size() != 0 || writes_done[b] != writes_accepted[b]) begin
        $error("bank %0d: %0d requests, %0d reads and %0d write completions missing", b,
               pin_expected[b].size(), read_expected[b].size(), writes_accepted[b] - writes_done[b]);
        errors++;
      end
    end
    if (host_requests != 32'(accepted + count_start)) begin
      $error("host_requests reads %0d, %0d accepted from %0d", host_requests, accepted, count_start);
      errors++;
    end
  endtask

  initial begin : watchdog
    #100000;
    $error("watchdog expired");
    $finish;
  end

  initial begin
    bank_valid = '0;
    host_rsp_valid = 1'b0;
    host_restart_ack = 1'b0;
    host_req_ready = 1'b0;
    for (int b = 0; b < 4; b++) begin
      writes_accepted[b] = 0;
      writes_done[b] = 0;
    end
    repeat (3) @(posedge clk_core);
    core_reset();

    produce = 1'b1;

    // Slow responses fill the outstanding reads
    ready_percent = 90;
    response_percent = 5;
    repeat (1500) @(posedge clk_core);
    response_percent = 66;
    finish_traffic();
    $display("run 1: %0d requests accepted, %0d reads returned in order, at most %0d reads owed", accepted, reads_returned, most_owed);

    // Core reset in mid-traffic, with reads owed
    for (int b = 0; b < 4; b++) begin
      issued[b] = 0;
    end
    produce = 1'b1;
    ready_percent = 60;
    repeat (500) @(posedge clk_core);
    ready_percent = 0;
    repeat (20) @(posedge clk_core);
    if (!host_req_valid) begin
      $error("no request waits at the pins before the core reset");
      errors++;
    end
    ready_percent = 60;
    core_reset();

    // The count starts near the carry between its halves, once the
    // synchronized reset has let go
    repeat (4) @(negedge clk_core);
    dut.count_low = 16'hFFF0;
    count_start = 32'h0000_FFF0;
    @(negedge clk_core);
    count_watch = 1'b1;
    finish_traffic();
    $display("run 2: %0d requests accepted, %0d reads returned in order", accepted, reads_returned);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
