// ---------------------------------------------------------------------------
// rma_ring_node_tb.sv : ring node access and snapshot testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_ring_node_tb;

  localparam logic [2:0] NODE = 3'd3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_ring = 1'b0;
  logic clk_func = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_func_n = 1'b0;
  int   errors = 0;

  always #5 clk_ring = ~clk_ring;
  always #0.5557 clk_func = ~clk_func;

  // Status counters and their history
  logic [31:0] counter;
  logic [31:0] counter_history [$];

  always @(posedge clk_func) begin
    if (!rst_func_n) begin
      counter <= '0;
    end else begin
      counter <= counter + 32'd1;
    end
  end

  always @(posedge clk_ring) begin
    counter_history.push_back(counter);
    if (counter_history.size() > 20) begin
      void'(counter_history.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  rma_ring_node #(
    .STATUS_WORDS (2)
  ) dut (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .node_id        (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_func       (clk_func),
    .rst_func_n     (rst_func_n),
    .status         ({~counter, counter})
  );

  // ---------------------------------------------------------------------------
  // Driver and reference
  // ---------------------------------------------------------------------------

  // The sequence queues words. Each cycle the driver sends one, or an idle
  // cycle, and the word expected two cycles later is checked. A status read
  // is checked against the counter's range over the last 16 cycles.
  typedef struct {
    logic        valid;
    logic [31:0] word;
    int          status_word;
  } expected_t;

  logic        stimulus_valid [$];
  logic [31:0] stimulus_word [$];
  expected_t   pipeline [3];
  logic [31:0] scratch_model = '0;
  logic        header_last = 1'b0;
  logic        access_last = 1'b0;
  logic        write_last;
  logic [7:0]  address_last;
  int          checked = 0;

  function automatic expected_t predict(logic valid, logic [31:0] word);
    expected_t entry;
    entry.valid = valid;
    entry.word = word;
    entry.status_word = -1;
    if (valid && !header_last) begin
      access_last = word[26:24] == NODE && !word[30];
      write_last = word[31];
      address_last = word[23:16];
      if (access_last) begin
        entry.word[30] = 1'b1;
      end
      header_last = 1'b1;
    end else if (valid) begin
      if (access_last) begin
        if (address_last > 8'd3) begin
          entry.word = '0;
        end else if (write_last) begin
          if (address_last == 8'd1) begin
            scratch_model = word;
          end
        end else if (address_last == 8'd0) begin
          entry.word = 32'h4D52_0000 + 32'(NODE);
        end else if (address_last == 8'd1) begin
          entry.word = scratch_model;
        end else begin
          entry.status_word = int'(address_last) - 2;
        end
      end
      header_last = 1'b0;
      access_last = 1'b0;
    end else begin
      header_last = 1'b0;
    end
    return entry;
  endfunction

  always @(posedge clk_ring) begin
    logic        valid;
    logic [31:0] word;
    expected_t   entry;

    // Check the word sent three edges ago
    entry = pipeline[2];
    if (rst_ring_n && ring_out_valid !== entry.valid) begin
      $error("ring_out_valid %b, %b expected", ring_out_valid, entry.valid);
      errors++;
    end else if (rst_ring_n && entry.valid && entry.status_word >= 0) begin
      logic [31:0] oldest;
      logic [31:0] newest;
      logic [31:0] value;
      oldest = counter_history[counter_history.size() - 17];
      newest = counter_history[counter_history.size() - 1];
      value = entry.status_word == 0 ? ring_out_data : ~ring_out_data;
      if (value < oldest || value > newest) begin
        $error("STATUS%0d reads %0d, outside %0d to %0d", entry.status_word, value, oldest, newest);
        errors++;
      end
      checked++;
    end else if (rst_ring_n && entry.valid && ring_out_data !== entry.word) begin
      $error("ring word %h, %h expected", ring_out_data, entry.word);
      errors++;
    end else if (rst_ring_n && entry.valid) begin
      checked++;
    end
    pipeline[2] = pipeline[1];
    pipeline[1] = pipeline[0];

    // Send the next word
    valid = 1'b0;
    word = $urandom;
    if (stimulus_valid.size() > 0) begin
      valid = stimulus_valid.pop_front();
      word = stimulus_word.pop_front();
    end
    if (!rst_ring_n) begin
      valid = 1'b0;
      header_last = 1'b0;
      pipeline[2].valid = 1'b0;
      pipeline[1].valid = 1'b0;
    end
    pipeline[0] = predict(valid, word);
    ring_in_valid <= valid;
    ring_in_data <= word;
  end

  task automatic send(logic valid, logic [31:0] word);
    stimulus_valid.push_back(valid);
    stimulus_word.push_back(word);
  endtask

  task automatic settle();
    while (stimulus_valid.size() > 0) begin
      @(posedge clk_ring);
    end
    repeat (4) @(posedge clk_ring);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] header(logic write, logic done, logic [2:0] node, logic [7:0] address);
    return {write, done, 3'b000, node, address, 16'($urandom)};
  endfunction

  task automatic access(logic write, logic [2:0] node, logic [7:0] address, logic [31:0] data);
    send(1'b1, header(write, 1'b0, node, address));
    send(1'b1, data);
  endtask

  initial begin : watchdog
    #200000;
    $error("watchdog expired");
    $finish;
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    rst_func_n = 1'b1;
    repeat (25) @(posedge clk_ring);

    // Registers of this node
    access(1'b0, NODE, 8'd0, $urandom);
    access(1'b1, NODE, 8'd1, 32'hCAFE_0001);
    access(1'b0, NODE, 8'd1, $urandom);
    access(1'b0, NODE, 8'd2, $urandom);
    access(1'b0, NODE, 8'd3, $urandom);
    access(1'b1, NODE, 8'd0, 32'h1234_5678);
    access(1'b0, NODE, 8'd0, $urandom);
    access(1'b1, NODE, 8'd9, 32'h1111_2222);
    access(1'b0, NODE, 8'd200, $urandom);
    access(1'b0, NODE, 8'd1, $urandom);

    // Words for other nodes, and accesses already done
    access(1'b1, 3'd2, 8'd1, 32'hDEAD_0000);
    send(1'b1, header(1'b1, 1'b1, NODE, 8'd1));
    send(1'b1, 32'hBEEF_0000);
    access(1'b0, NODE, 8'd1, $urandom);

    // Random traffic with gaps
    for (int i = 0; i < 400; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        send(1'b0, $urandom);
      end else begin
        access(1'($urandom), 3'($urandom_range(2, 4)), 8'($urandom_range(0, 5)), $urandom);
      end
    end

    // Core reset: the snapshot follows the cleared counters
    settle();
    rst_func_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    rst_func_n = 1'b1;
    repeat (20) @(posedge clk_ring);
    for (int i = 0; i < 20; i++) begin
      access(1'b0, NODE, 8'd2, $urandom);
    end
    settle();

    // Ring reset clears the scratch register and keeps the snapshots
    access(1'b1, NODE, 8'd1, 32'h5555_AAAA);
    access(1'b1, 3'd1, 8'd1, 32'h5555_AAAA);
    while (stimulus_valid.size() > 1) begin
      @(posedge clk_ring);
    end
    rst_ring_n = 1'b0;
    scratch_model = '0;
    repeat (3) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    access(1'b0, NODE, 8'd1, $urandom);
    access(1'b0, NODE, 8'd3, $urandom);
    settle();

    if (errors == 0 && checked > 500) begin
      $display("%0d ring words checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d words checked", errors, checked);
    end
    $finish;
  end

endmodule
