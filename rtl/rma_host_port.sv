// ---------------------------------------------------------------------------
// rma_host_port.sv : bank arbitration onto the host-memory port
// ---------------------------------------------------------------------------

module rma_host_port (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // Banks
  input  logic [3:0]         bank_valid,
  output logic [3:0]         bank_ready,
  input  logic [3:0]         bank_write,
  input  logic [3:0][39:5]   bank_addr,
  input  logic [3:0][31:0]   bank_be,
  input  logic [3:0][255:0]  bank_data,
  output logic [3:0]         bank_write_done,
  output logic [3:0]         bank_read_valid,
  input  logic [3:0]         bank_read_ready,
  output logic [255:0]       bank_read_data,

  // Host memory pins
  output logic               host_req_valid,
  input  logic               host_req_ready,
  output logic               host_req_write,
  output logic [39:6]        host_req_addr,
  output logic [63:0]        host_req_be,
  output logic [511:0]       host_req_data,
  input  logic               host_rsp_valid,
  output logic               host_rsp_ready,
  input  logic [511:0]       host_rsp_data,
  output logic               host_restart,
  input  logic               host_restart_ack,

  // Status
  output logic [31:0]        host_requests
);

  localparam int READS_OUTSTANDING = 16;

  // ---------------------------------------------------------------------------
  // Arbitration helpers
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      index = pointer + 2'(offset);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Restart handshake
  // ---------------------------------------------------------------------------

  logic restart;
  logic restart_ack;
  logic restart_next;

  assign restart_next = restart & ~restart_ack;

  // The registers that drive the pins' valids, readys and host_restart take
  // their reset value at once, since they must not wait for a clock edge.
  // They are left out of the scan chains.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= restart_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_ack <= 1'b0;
    end else begin
      restart_ack <= host_restart_ack;
    end
  end

  assign host_restart = restart;

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  logic [3:0]   eligible;
  logic [3:0]   grant;
  logic [1:0]   grant_index;
  logic [1:0]   bank_pointer;
  logic         intake;
  logic         intake_ready;
  logic         skid_valid;
  logic [4:0]   read_count;
  logic         read_table_full;

  assign read_table_full = read_count == 5'(READS_OUTSTANDING);
  assign intake_ready = ~skid_valid & ~restart;

  for (genvar b = 0; b < 4; b++) begin : g_eligible
    assign eligible[b] = bank_valid[b] & (bank_write[b] | ~read_table_full);
  end

  assign grant = intake_ready ? round_robin(eligible, bank_pointer) : 4'b0000;
  assign grant_index = encode(grant);
  assign intake = |grant;
  assign bank_ready = grant;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_pointer <= '0;
    end else if (intake) begin
      bank_pointer <= grant_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request skid buffer and pin registers
  // ---------------------------------------------------------------------------

  logic         request_valid;
  logic [1:0]   request_bank;
  logic         skid_write;
  logic [1:0]   skid_bank;
  logic [39:5]  skid_addr;
  logic [31:0]  skid_be;
  logic [255:0] skid_data;
  logic         output_advance;
  logic         next_write;
  logic [1:0]   next_bank;
  logic [39:5]  next_addr;
  logic [31:0]  next_be;
  logic [255:0] next_data;
  logic         request_accepted;

  // The pin ready steers only these registers. The banks see the skid
  // buffer's state, so no combinational path runs from host_req_ready
  // to a bank.
  assign output_advance = ~request_valid | host_req_ready;

  logic [255:0] intake_data;

  // Read requests carry zero data, so that the data pins never show what
  // a bank left in its line buffer.
  assign intake_data = bank_write[grant_index] ? bank_data[grant_index] : '0;

  assign next_write = skid_valid ? skid_write : bank_write[grant_index];
  assign next_bank = skid_valid ? skid_bank : grant_index;
  assign next_addr = skid_valid ? skid_addr : bank_addr[grant_index];
  assign next_be = skid_valid ? skid_be : bank_be[grant_index];
  assign next_data = skid_valid ? skid_data : intake_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (output_advance) begin
      request_valid <= skid_valid | intake;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_advance) begin
      skid_valid <= 1'b0;
    end else if (intake) begin
      skid_valid <= 1'b1;
    end
  end

  logic output_clk;
  logic skid_clk;

  rma_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_advance & (skid_valid | intake)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  rma_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (~output_advance & intake),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    request_bank <= next_bank;
    host_req_write <= next_write;
    host_req_addr <= next_addr[39:6];
    host_req_be <= next_addr[5] ? {next_be, 32'h0000_0000} : {32'h0000_0000, next_be};
    host_req_data <= {next_data, next_data};
  end

  always_ff @(posedge skid_clk) begin
    skid_write <= bank_write[grant_index];
    skid_bank <= grant_index;
    skid_addr <= bank_addr[grant_index];
    skid_be <= bank_be[grant_index];
    skid_data <= intake_data;
  end

  assign host_req_valid = request_valid;
  assign request_accepted = host_req_valid & host_req_ready;

  // Write completions and request count
  // The count takes the acceptance one cycle late, so that no adder hangs
  // behind the ready pin. Its halves count apart, and low_full carries
  // between them without a 32-bit chain.
  logic        accepted_last;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_write_done <= '0;
      accepted_last <= 1'b0;
      count_low <= '0;
      count_high <= '0;
      low_full <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write_done[b] <= request_accepted & host_req_write & (request_bank == 2'(b));
      end
      accepted_last <= request_accepted;
      if (accepted_last) begin
        count_low <= count_low + 16'd1;
        count_high <= count_high + 16'(low_full);
        low_full <= count_low == 16'hFFFE;
      end
    end
  end

  assign host_requests = {count_high, count_low};

  // ---------------------------------------------------------------------------
  // Outstanding reads, in the order they were sent
  // ---------------------------------------------------------------------------

  logic [READS_OUTSTANDING-1:0][1:0] read_bank;
  logic [READS_OUTSTANDING-1:0]      read_half;
  logic [3:0]                        read_write_index;
  logic [3:0]                        read_read_index;
  logic                              read_push;
  logic                              read_pop;

  assign read_push = intake & ~bank_write[grant_index];

  always_ff @(posedge clk_core) begin
    if (read_push) begin
      read_bank[read_write_index] <= grant_index;
      read_half[read_write_index] <= bank_addr[grant_index][5];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_write_index <= '0;
      read_read_index <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_write_index <= read_write_index + 4'd1;
      end
      if (read_pop) begin
        read_read_index <= read_read_index + 4'd1;
      end
      read_count <= read_count + 5'(read_push) - 5'(read_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Response capture and delivery to the banks
  // ---------------------------------------------------------------------------

  logic         response_ready;
  logic         capture_valid;
  logic [511:0] capture_data;
  logic         capture_fire;
  logic         capture_move;
  logic         capture_valid_next;
  logic         delivery_valid;
  logic [1:0]   delivery_bank;
  logic         delivery_take;
  logic         delivery_valid_next;

  assign host_rsp_ready = response_ready;
  assign capture_fire = host_rsp_valid & host_rsp_ready;
  assign delivery_take = delivery_valid & bank_read_ready[delivery_bank];
  assign capture_move = capture_valid & (~delivery_valid | delivery_take);

  // A response with no read outstanding is dropped
  assign read_pop = capture_move & (read_count != 5'd0);

  assign capture_valid_next = capture_fire | (capture_valid & ~capture_move);
  assign delivery_valid_next = read_pop | (delivery_valid & ~delivery_take);

  // The ready pin is a register, so it is raised only when a beat taken in
  // the next cycle is sure to find room.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= ~(capture_valid_next & delivery_valid_next) & ~restart_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      delivery_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      delivery_valid <= delivery_valid_next;
    end
  end

  logic capture_clk;
  logic delivery_clk;

  rma_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (response_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  rma_clock_gate u_delivery_gate (
    .clk         (clk_core),
    .enable      (read_pop),
    .test_enable (scan_en),
    .gated_clk   (delivery_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= host_rsp_data;
  end

  always_ff @(posedge delivery_clk) begin
    delivery_bank <= read_bank[read_read_index];
    bank_read_data <= read_half[read_read_index] ? capture_data[511:256] : capture_data[255:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_delivery
    assign bank_read_valid[b] = delivery_valid & (delivery_bank == 2'(b));
  end

endmodule
