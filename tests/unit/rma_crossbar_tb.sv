// ---------------------------------------------------------------------------
// rma_crossbar_tb.sv : crossbar request and response switch testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_crossbar_tb;

  import rma_pkg::*;

  localparam int REQUESTS_PER_PARTITION = 300;
  localparam int RESPONSES_PER_BANK     = 300;

  // ---------------------------------------------------------------------------
  // Clock, reset and phase
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic port_phase = 1'b0;
  logic scan = 1'b0;
  logic traffic = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      port_phase <= scan;
    end else if (scan) begin
      port_phase <= 1'b1;
    end else begin
      port_phase <= ~port_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [3:0]         xreq_valid;
  logic [3:0][1:0]    xreq_bank;
  logic [3:0]         xreq_last;
  logic [3:0][255:0]  xreq_data;
  logic [3:0]         xreq_credit;
  logic [3:0]         xrsp_valid;
  logic [3:0][2:0]    xrsp_kind;
  logic [3:0][6:0]    xrsp_entry;
  logic [3:0][15:0]   xrsp_tag;
  logic [3:0][127:0]  xrsp_data;
  logic [3:0]         bank_req_valid;
  logic [3:0]         bank_req_ready;
  logic [3:0][1:0]    bank_req_port;
  logic [3:0][255:0]  bank_req_header;
  logic [3:0][255:0]  bank_req_data;
  logic [3:0]         bank_rsp_valid;
  logic [3:0]         bank_rsp_ready;
  logic [3:0][1:0]    bank_rsp_port;
  logic [3:0][2:0]    bank_rsp_kind;
  logic [3:0][6:0]    bank_rsp_entry;
  logic [3:0][15:0]   bank_rsp_tag;
  logic [3:0][127:0]  bank_rsp_data;

  rma_crossbar dut (.*);

  // ---------------------------------------------------------------------------
  // Partition request models
  // ---------------------------------------------------------------------------

  // Beat layout: [15:0] sequence, [17:16] partition, [19:18] bank,
  // [20] put, [21] data beat
  int          credits [4];
  int          sent [4];
  logic        put_data_due [4];
  logic [15:0] put_sequence [4];
  logic [1:0]  put_bank [4];
  int          expected_requests [4][4][$];
  int          requests_received;
  logic        lone_request = 1'b0;

  function automatic logic [255:0] request_beat(int number, int partition, int bank, logic put, logic data_beat);
    logic [255:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[15:0] = 16'(number);
    beat[17:16] = 2'(partition);
    beat[19:18] = 2'(bank);
    beat[20] = put;
    beat[21] = data_beat;
    return beat;
  endfunction

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      int credit_now;
      credit_now = credits[p] + int'(xreq_credit[p]);
      xreq_valid[p] <= 1'b0;
      if (!rst_n) begin
        credit_now = 4;
        put_data_due[p] = 1'b0;
      end else if (lone_request && p == 2) begin
        xreq_valid[p] <= 1'b1;
        xreq_bank[p] <= 2'd1;
        xreq_last[p] <= 1'b1;
        xreq_data[p] <= request_beat(sent[p], p, 1, 1'b0, 1'b0);
        expected_requests[p][1].push_back(sent[p]);
        credit_now = credit_now - 1;
        sent[p] = sent[p] + 1;
        lone_request = 1'b0;
      end else if (put_data_due[p]) begin
        if ($urandom_range(0, 3) != 0) begin
          xreq_valid[p] <= 1'b1;
          xreq_bank[p] <= put_bank[p];
          xreq_last[p] <= 1'b1;
          xreq_data[p] <= request_beat(put_sequence[p], p, put_bank[p], 1'b1, 1'b1);
          credit_now = credit_now - 1;
          put_data_due[p] = 1'b0;
        end
      end else if (traffic && sent[p] < REQUESTS_PER_PARTITION && $urandom_range(0, 2) != 0) begin
        logic       put;
        logic [1:0] bank;
        put = $urandom_range(0, 3) == 0;
        bank = 2'($urandom_range(0, 3));
        if (credit_now >= (put ? 2 : 1)) begin
          xreq_valid[p] <= 1'b1;
          xreq_bank[p] <= bank;
          xreq_last[p] <= ~put;
          xreq_data[p] <= request_beat(sent[p], p, bank, put, 1'b0);
          expected_requests[p][bank].push_back(sent[p]);
          credit_now = credit_now - 1;
          if (put) begin
            put_data_due[p] = 1'b1;
            put_sequence[p] = 16'(sent[p]);
            put_bank[p] = bank;
          end
          sent[p] = sent[p] + 1;
        end
      end
      if (credit_now > 4) begin
        $error("partition %0d holds %0d credits", p, credit_now);
        errors++;
      end
      credits[p] = credit_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank request checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      bank_req_ready[b] <= $urandom_range(0, 9) < 7;
      if (rst_n && bank_req_valid[b] && bank_req_ready[b]) begin
        logic [255:0] header;
        int           partition;
        int           expected;
        header = bank_req_header[b];
        partition = int'(header[17:16]);
        requests_received++;
        if (header[21] || int'(header[19:18]) != b || int'(bank_req_port[b]) != partition) begin
          $error("bank %0d: request routed wrongly (port %0d, header %h)", b, bank_req_port[b], header[31:0]);
          errors++;
        end else if (expected_requests[partition][b].size() == 0) begin
          $error("bank %0d: unexpected request from partition %0d", b, partition);
          errors++;
        end else begin
          expected = expected_requests[partition][b].pop_front();
          if (int'(header[15:0]) != expected) begin
            $error("bank %0d: partition %0d request %0d arrived, %0d expected", b, partition, header[15:0], expected);
            errors++;
          end
          if (header[20] && (bank_req_data[b][15:0] != header[15:0] || !bank_req_data[b][21])) begin
            $error("bank %0d: put %0d carries the wrong data beat", b, header[15:0]);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank response models
  // ---------------------------------------------------------------------------

  // Response data: [15:0] sequence, [17:16] bank
  int          generated [4];
  logic        get_high_due [4];
  logic [1:0]  get_partition [4];
  logic [15:0] get_tag [4];
  int          expected_responses [4][4][$];
  int          responses_received;

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      logic offer;
      offer = 1'b0;
      if (!rst_n) begin
        bank_rsp_valid[b] <= 1'b0;
        get_high_due[b] = 1'b0;
      end else if (bank_rsp_valid[b] && !bank_rsp_ready[b]) begin
        offer = 1'b0;
      end else begin
        bank_rsp_valid[b] <= 1'b0;
        if (bank_rsp_valid[b] && bank_rsp_kind[b] == RSP_GET_LOW) begin
          get_high_due[b] = 1'b1;
        end
        if (get_high_due[b]) begin
          if ($urandom_range(0, 2) != 0) begin
            bank_rsp_valid[b] <= 1'b1;
            bank_rsp_port[b] <= get_partition[b];
            bank_rsp_kind[b] <= RSP_GET_HIGH;
            bank_rsp_tag[b] <= get_tag[b];
            bank_rsp_entry[b] <= 7'($urandom);
            bank_rsp_data[b] <= {$urandom, $urandom, 14'($urandom), 2'(b), get_tag[b]};
            expected_responses[b][get_partition[b]].push_back({get_tag[b], 3'(RSP_GET_HIGH)});
            get_high_due[b] = 1'b0;
          end
        end else if (traffic && generated[b] < RESPONSES_PER_BANK && $urandom_range(0, 3) != 0) begin
          logic [1:0]  partition;
          logic [2:0]  kind;
          logic [15:0] tag;
          // Partition 0 takes half of the responses, to build bursts
          partition = $urandom_range(0, 1) == 0 ? 2'd0 : 2'($urandom_range(1, 3));
          kind = 3'($urandom_range(0, 4));
          if (kind == RSP_GET_HIGH) begin
            kind = RSP_GET_LOW;
          end
          tag = 16'(b * 4096 + generated[b]);
          bank_rsp_valid[b] <= 1'b1;
          bank_rsp_port[b] <= partition;
          bank_rsp_kind[b] <= kind;
          bank_rsp_tag[b] <= tag;
          bank_rsp_entry[b] <= 7'($urandom);
          bank_rsp_data[b] <= {$urandom, $urandom, 14'($urandom), 2'(b), tag};
          expected_responses[b][partition].push_back({tag, kind});
          if (kind == RSP_GET_LOW) begin
            get_partition[b] = partition;
            get_tag[b] = tag;
          end
          generated[b] = generated[b] + 1;
        end
      end
    end
  end

  // Held responses must not change
  logic [3:0]        held_valid;
  logic [3:0][127:0] held_data;

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (rst_n && held_valid[b] && bank_rsp_data[b] != held_data[b]) begin
        $error("bank %0d: bench changed a held response", b);
        errors++;
      end
      held_valid[b] <= bank_rsp_valid[b] & ~bank_rsp_ready[b];
      held_data[b] <= bank_rsp_data[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Partition response checks
  // ---------------------------------------------------------------------------

  logic        last_valid [4];
  logic        expect_high [4];
  logic [15:0] expect_high_tag [4];

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        last_valid[p] = 1'b0;
        expect_high[p] = 1'b0;
      end else begin
        if (xrsp_valid[p]) begin
          int         bank;
          logic [18:0] expected;
          bank = int'(xrsp_data[p][17:16]);
          responses_received++;
          if (!port_phase) begin
            $error("partition %0d: beat outside a port_phase cycle", p);
            errors++;
          end
          if (!scan && last_valid[p]) begin
            $error("partition %0d: two beats in one clk_port period", p);
            errors++;
          end
          if (expect_high[p] && (xrsp_kind[p] != RSP_GET_HIGH || xrsp_tag[p] != expect_high_tag[p])) begin
            $error("partition %0d: GET_HIGH of tag %h is not the next beat", p, expect_high_tag[p]);
            errors++;
          end
          expect_high[p] = xrsp_kind[p] == RSP_GET_LOW;
          expect_high_tag[p] = xrsp_tag[p];
          if (expected_responses[bank][p].size() == 0) begin
            $error("partition %0d: unexpected beat from bank %0d", p, bank);
            errors++;
          end else begin
            expected = expected_responses[bank][p].pop_front();
            if (expected != {xrsp_tag[p], xrsp_kind[p]} || xrsp_data[p][15:0] != xrsp_tag[p]) begin
              $error("partition %0d: beat %h/%0d from bank %0d, %h/%0d expected", p, xrsp_tag[p], xrsp_kind[p], bank, expected[18:3], expected[2:0]);
              errors++;
            end
          end
        end
        last_valid[p] = xrsp_valid[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin bound
  // ---------------------------------------------------------------------------

  // A waiting partition or bank is passed over at most three times
  int request_bypass [4][4];
  int response_bypass [4][4];

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        logic waiting;
        waiting = dut.head_startable[p] && dut.head_bank[p] == 2'(b);
        if (!rst_n || !waiting || dut.request_grant[b][p]) begin
          request_bypass[b][p] = 0;
        end else if (dut.request_grant[b] != 4'b0000) begin
          request_bypass[b][p] = request_bypass[b][p] + 1;
          if (request_bypass[b][p] > 3) begin
            $error("bank %0d passed over partition %0d %0d times", b, p, request_bypass[b][p]);
            errors++;
          end
        end
        waiting = bank_rsp_valid[b] && bank_rsp_port[b] == 2'(p) && !dut.get_locked[p];
        if (!rst_n || !waiting || dut.response_grant[p][b]) begin
          response_bypass[p][b] = 0;
        end else if (dut.response_grant[p] != 4'b0000) begin
          response_bypass[p][b] = response_bypass[p][b] + 1;
          if (response_bypass[p][b] > 3) begin
            $error("partition %0d passed over bank %0d %0d times", p, b, response_bypass[p][b]);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #400000;
    $error("watchdog expired: sent %0d %0d %0d %0d, generated %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3], generated[0], generated[1], generated[2], generated[3]);
    $finish;
  end

  task automatic run_mode(logic scan_mode);
    int start;
    rst_n <= 1'b0;
    scan <= scan_mode;
    traffic <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      sent[i] = 0;
      generated[i] = 0;
    end
    requests_received = 0;
    responses_received = 0;
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk_core);

    // Latency of a lone request: two cycles to the bank input
    lone_request = 1'b1;
    do begin
      @(posedge clk_core);
    end while (!xreq_valid[2]);
    start = cycle;
    do begin
      @(posedge clk_core);
    end while (!bank_req_valid[1]);
    if (cycle - start != 2) begin
      $error("lone request reached the bank after %0d cycles, 2 expected", cycle - start);
      errors++;
    end

    traffic <= 1'b1;
    wait (sent[0] == REQUESTS_PER_PARTITION && sent[1] == REQUESTS_PER_PARTITION
       && sent[2] == REQUESTS_PER_PARTITION && sent[3] == REQUESTS_PER_PARTITION
       && generated[0] == RESPONSES_PER_BANK && generated[1] == RESPONSES_PER_BANK
       && generated[2] == RESPONSES_PER_BANK && generated[3] == RESPONSES_PER_BANK);
    traffic <= 1'b0;
    repeat (200) @(posedge clk_core);

    // Everything delivered and every credit returned
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 4) begin
        $error("partition %0d ends with %0d credits", p, credits[p]);
        errors++;
      end
      for (int b = 0; b < 4; b++) begin
        if (expected_requests[p][b].size() != 0 || expected_responses[b][p].size() != 0) begin
          $error("partition %0d, bank %0d: %0d requests and %0d responses not delivered", p, b,
                 expected_requests[p][b].size(), expected_responses[b][p].size());
          errors++;
        end
      end
    end
    $display("mode %s: %0d requests and %0d response beats checked", scan_mode ? "shift" : "func",
             requests_received, responses_received);
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      credits[p] = 4;
      put_data_due[p] = 1'b0;
      get_high_due[p] = 1'b0;
      xreq_valid[p] = 1'b0;
    end
    run_mode(1'b0);
    run_mode(1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
