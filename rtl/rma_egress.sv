// ---------------------------------------------------------------------------
// rma_egress.sv : network egress buffer and response flits
// ---------------------------------------------------------------------------

module rma_egress (
  input  logic         clk_port,
  input  logic         rst_core_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_seen,
  input  logic         link_next,

  // Network link
  output logic         net_out_valid,
  output logic [255:0] net_out_data,
  input  logic         net_out_credit,

  // Responses
  input  logic         response_valid,
  input  logic [2:0]   response_kind,
  input  logic [15:0]  response_tag,
  input  logic [127:0] response_data,
  input  logic [15:0]  response_source,
  output logic [1:0]   released
);

  import rma_pkg::*;

  localparam int ENTRIES = 16;

  // Buffer entry kinds, one flit each
  localparam logic [1:0] FLIT_FETCH      = 2'd0;
  localparam logic [1:0] FLIT_GET_HEADER = 2'd1;
  localparam logic [1:0] FLIT_GET_DATA   = 2'd2;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // The buffer holds response beats, one per flit: a get's low beat stands for
  // its header flit and its high beat for the data flit. The flits are built
  // on the way out.
  typedef struct packed {
    logic [1:0]   kind;
    logic [15:0]  source;
    logic [15:0]  tag;
    logic [127:0] data;
  } beat_t;

  beat_t                write_beat;
  logic                 write_valid;
  beat_t [ENTRIES-1:0]  entry_beat;
  logic [3:0]           write_pointer;
  logic [3:0]           send_pointer;
  logic [3:0]           free_pointer;
  logic [4:0]           held;
  logic [4:0]           unsent;
  logic                 header_sent;
  beat_t                head;
  logic [127:0]         get_low;

  assign write_valid = response_valid & (response_kind == RSP_FETCH
                                         || response_kind == RSP_GET_LOW
                                         || response_kind == RSP_GET_HIGH);

  always_comb begin
    write_beat.kind = FLIT_FETCH;
    if (response_kind == RSP_GET_LOW) begin
      write_beat.kind = FLIT_GET_HEADER;
    end else if (response_kind == RSP_GET_HIGH) begin
      write_beat.kind = FLIT_GET_DATA;
    end
    write_beat.source = response_source;
    write_beat.tag = response_tag;
    write_beat.data = response_data;
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic  write_clk;
    beat_t stored;

    rma_clock_gate u_write_gate (
      .clk         (clk_port),
      .enable      (write_valid & (write_pointer == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= write_beat;
    end

    assign entry_beat[k] = stored;
  end

  assign head = entry_beat[send_pointer];

  // ---------------------------------------------------------------------------
  // Flits
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] build_flit(beat_t beat, logic [127:0] low);
    logic [255:0] flit;
    flit = '0;
    if (beat.kind == FLIT_GET_DATA) begin
      flit = {beat.data, low};
    end else begin
      flit[HDR_SOURCE_LSB +: 16] = beat.source;
      flit[HDR_TAG_LSB +: 16] = beat.tag;
      if (beat.kind == FLIT_FETCH) begin
        flit[HDR_OPCODE_LSB +: 4] = beat.data[67:64];
        flit[HDR_FETCH] = 1'b1;
        flit[HDR_OPERAND_LSB +: 64] = beat.data[63:0];
      end else begin
        flit[HDR_OPCODE_LSB +: 4] = OP_GET;
      end
    end
    return flit;
  endfunction

  // A get's data flit is built in the cycle after its header, from the high
  // beat at the head and the low beat that was at the head one cycle before.
  always_ff @(posedge clk_port) begin
    get_low <= head.data;
  end

  // ---------------------------------------------------------------------------
  // Sending
  // ---------------------------------------------------------------------------

  logic [15:0] credits;
  logic        credit_in;
  logic        link_open;
  logic        send_single;
  logic        send_header;
  logic        send_data;
  logic        pass;
  logic        send;
  logic [1:0]  send_free;
  logic [1:0]  flight_free;
  logic        crossed;
  logic [1:0]  crossed_free;
  logic [1:0]  freed;
  logic        rewind;

  // A flit is driven only with the link up at the last edge and at the coming
  // one. A get leaves only with two credits and both beats present.
  assign link_open = link_seen & link_next;
  assign send_data = link_open & header_sent;
  assign send_header = link_open & ~header_sent & (unsent != '0) & (head.kind == FLIT_GET_HEADER)
                     & (credits >= 16'd2) & (unsent >= 5'd2);
  assign send_single = link_open & ~header_sent & (unsent != '0) & (head.kind == FLIT_FETCH)
                     & (credits != '0);
  assign pass = link_open & ~header_sent & (unsent == '0) & response_valid
              & (response_kind == RSP_FETCH) & (credits != '0);
  assign send = send_data | send_header | send_single | pass;

  // Entries that a flit frees once it is known to have crossed. A get's header
  // beat stays until its data flit has crossed, so that a drop between the two
  // flits sends the whole packet again.
  assign send_free = send_data ? 2'd2 : 2'(send_single | pass);

  // Every response is stored, a passed one too, until its flits crossed at an
  // edge with the link up. A drop sends again from the oldest entry held.
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      crossed <= 1'b0;
    end else begin
      credit_in <= net_out_credit;
      crossed <= net_out_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    flight_free <= send_free;
    crossed_free <= flight_free;
  end

  assign freed = (crossed & link_seen) ? crossed_free : 2'd0;
  assign rewind = ~link_seen;
  assign released = freed;

  // A credit counts when it crossed at an edge with the link up.
  always_ff @(posedge clk_port) begin
    if (!rst_n || !link_seen) begin
      credits <= '0;
    end else begin
      credits <= credits + 16'(credit_in) - 16'(send);
    end
  end

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      write_pointer <= '0;
      send_pointer <= '0;
      free_pointer <= '0;
      held <= '0;
      unsent <= '0;
      header_sent <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (rewind) begin
        send_pointer <= free_pointer;
        unsent <= held + 5'(write_valid);
        header_sent <= 1'b0;
      end else begin
        if (send) begin
          send_pointer <= send_pointer + 4'd1;
        end
        unsent <= unsent + 5'(write_valid) - 5'(send);
        if (send_header) begin
          header_sent <= 1'b1;
        end else if (send_data) begin
          header_sent <= 1'b0;
        end
      end
      free_pointer <= free_pointer + 4'(freed);
      held <= held + 5'(write_valid) - 5'(freed);
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      net_out_valid <= 1'b0;
    end else if (!rst_n) begin
      net_out_valid <= 1'b0;
    end else begin
      net_out_valid <= send;
    end
  end

  always_ff @(posedge clk_port) begin
    net_out_data <= build_flit(pass ? write_beat : head, get_low);
  end

endmodule
