// ---------------------------------------------------------------------------
// rma_event_port_tb.sv : event port delivery and reset testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_event_port_tb;

  localparam int RECORDS_PER_BANK = 200;
  localparam int DEPTH            = 8;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_evt_n = 1'b0;
  logic rst_core_sync_n;
  logic clk_core_partition;
  logic clk_port;
  logic clk_evt;
  logic port_phase;
  logic evt_phase;
  int   errors = 0;

  always #0.5 clk_core = ~clk_core;

  rma_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  rma_clock_gen u_clock_gen (
    .clk_core           (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_mode          (1'b0),
    .clk_core_partition (clk_core_partition),
    .clk_port           (clk_port),
    .clk_evt            (clk_evt),
    .port_phase         (port_phase),
    .evt_phase          (evt_phase)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [3:0]         rec_valid;
  logic [3:0]         rec_ready;
  logic [3:0][127:0]  rec_data;
  logic               evt_valid;
  logic               evt_ready;
  logic [127:0]       evt_data;
  logic [31:0]        completions;

  rma_event_port dut (
    .clk_core    (clk_core),
    .clk_evt     (clk_evt),
    .rst_core_n  (rst_core_sync_n),
    .rst_evt_n   (rst_evt_n),
    .scan_en     (1'b0),
    .evt_phase   (evt_phase),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .completions (completions)
  );

  // ---------------------------------------------------------------------------
  // Bank models
  // ---------------------------------------------------------------------------

  // Record layout: [15:0] number, [17:16] bank, [31:18] epoch of core resets
  logic        produce = 1'b0;
  int          produced [4];
  int          epoch = 0;
  int          queued = 0;
  int          delivered = 0;
  int          count_start = 0;
  logic        count_watch = 1'b0;
  logic [31:0] count_last;

  // Across the carry between the halves the count steps by one at most
  always @(posedge clk_core) begin
    if (count_watch && completions != count_last && completions != count_last + 32'd1) begin
      $error("completions stepped from %h to %h", count_last, completions);
      errors++;
    end
    count_last <= completions;
  end
  logic [1:0]  expected_bank [int];
  int          next_expected [4];

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (rec_valid[b] && rec_ready[b]) begin
        queued++;
      end
      if (!rst_core_sync_n) begin
        rec_valid[b] <= 1'b0;
      end else if (rec_valid[b] && !rec_ready[b]) begin
        rec_valid[b] <= 1'b1;
      end else if (produce && produced[b] < RECORDS_PER_BANK && $urandom_range(0, 3) == 0) begin
        rec_valid[b] <= 1'b1;
        rec_data[b] <= {$urandom, $urandom, $urandom, 14'(epoch), 2'(b), 16'(produced[b])};
        produced[b] = produced[b] + 1;
      end else begin
        rec_valid[b] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event partner on clk_evt
  // ---------------------------------------------------------------------------

  int   ready_percent = 70;
  int   seen [int];

  always @(posedge clk_evt) begin
    evt_ready <= $urandom_range(0, 99) < ready_percent;
    if (evt_valid && evt_ready) begin
      int key;
      int bank;
      key = int'(evt_data[31:0]);
      bank = int'(evt_data[17:16]);
      delivered++;
      if (int'(evt_data[31:18]) != epoch) begin
        $error("record %h from before a core reset delivered", evt_data[31:0]);
        errors++;
      end else if (seen.exists(key)) begin
        $error("record %h delivered twice", evt_data[31:0]);
        errors++;
      end else if (int'(evt_data[15:0]) != next_expected[bank]) begin
        $error("bank %0d: record %0d delivered, %0d expected", bank, evt_data[15:0], next_expected[bank]);
        errors++;
      end
      seen[key] = 1;
      next_expected[bank] = int'(evt_data[15:0]) + 1;
    end
  end

  // Core registers that the clk_evt side reads hold still across a clk_evt
  // edge, as the timing of the crossing requires
  always @(posedge clk_core) begin
    logic [3:0] published;
    logic       clear;
    logic       hold;
    logic       edge_ahead;
    edge_ahead = evt_phase;
    published = dut.published_count;
    clear = dut.pin_clear;
    hold = dut.pin_hold;
    #0.1;
    if (epoch > 0 && edge_ahead && rst_core_sync_n && (dut.published_count != published || dut.pin_clear != clear || dut.pin_hold != hold)) begin
      $error("a core register read by the clk_evt side changed at a clk_evt edge");
      errors++;
    end
  end

  // Queue bound and reset outputs
  always @(posedge clk_core) begin
    if (queued - delivered > DEPTH + 1) begin
      $error("%0d records held, more than the queue", queued - delivered);
      errors++;
    end
  end

  // The pin side is held once rst_evt_n has passed the synchronizer and a
  // clk_evt edge
  int evt_reset_cycles = 0;

  always @(posedge clk_core) begin
    evt_reset_cycles <= rst_evt_n ? 0 : evt_reset_cycles + 1;
    if (evt_reset_cycles >= 8 && evt_valid) begin
      $error("evt_valid high during the event reset");
      errors++;
    end
  end

  always @(negedge rst_core_n) begin
    #0.01;
    if (evt_valid !== 1'b0) begin
      $error("evt_valid not low at once on core reset");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    epoch++;
    for (int b = 0; b < 4; b++) begin
      produced[b] = 0;
      next_expected[b] = 0;
    end
    queued = 0;
    delivered = 0;
    seen.delete();
    rst_core_n = 1'b1;
  endtask

  task automatic evt_reset(int core_cycles);
    rst_evt_n = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    rst_evt_n = 1'b1;
  endtask

  task automatic drain();
    ready_percent = 100;
    repeat (400) @(posedge clk_core);
    for (int b = 0; b < 4; b++) begin
      if (next_expected[b] != produced[b]) begin
        $error("bank %0d: %0d of %0d records delivered", b, next_expected[b], produced[b]);
        errors++;
      end
    end
    if (completions != 32'(delivered + count_start)) begin
      $error("completions reads %0d, %0d records accepted from %0d", completions, delivered, count_start);
      errors++;
    end
  endtask

  initial begin : watchdog
    #200000;
    $error("watchdog expired");
    $finish;
  end

  initial begin
    int early;
    rec_valid = '0;
    evt_ready = 1'b0;
    for (int b = 0; b < 4; b++) begin
      produced[b] = 0;
      next_expected[b] = 0;
    end
    repeat (3) @(posedge clk_core);
    rst_evt_n = 1'b1;
    core_reset();

    // evt_valid stays low for two clk_evt edges after the core reset
    early = 0;
    produce = 1'b1;
    repeat (2) begin
      @(posedge clk_evt);
      early = early + int'(evt_valid);
    end
    if (early != 0) begin
      $error("evt_valid high within two clk_evt edges of the core reset");
      errors++;
    end

    // Event reset with the queue full and evt_ready low
    ready_percent = 0;
    repeat (200) @(posedge clk_core);
    evt_reset(13);
    repeat (40) @(posedge clk_core);
    ready_percent = 70;

    // Event resets in mid-traffic, of several lengths
    for (int i = 0; i < 30; i++) begin
      repeat ($urandom_range(5, 60)) @(posedge clk_core);
      evt_reset($urandom_range(1, 20));
    end
    repeat (2000) @(posedge clk_core);
    produce = 1'b0;
    drain();
    $display("event resets: %0d records delivered exactly once", delivered);

    // Core reset in mid-traffic, then a record in the first allowed cycle
    produce = 1'b1;
    ready_percent = 50;
    repeat (300) @(posedge clk_core);
    core_reset();

    // The count starts near the carry between its halves, once the
    // synchronized reset has let go
    repeat (4) @(negedge clk_core);
    dut.count_low = 16'hFFF0;
    count_start = 32'h0000_FFF0;
    @(negedge clk_core);
    count_watch = 1'b1;
    repeat (1500) @(posedge clk_core);
    produce = 1'b0;
    drain();
    $display("after core reset: %0d records delivered exactly once", delivered);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
